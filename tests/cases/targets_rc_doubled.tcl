# ----------------------------------------------------------------------------
# targets_rc_doubled.tcl : fitted layer values with R and C doubled
# ----------------------------------------------------------------------------

set_layer_rc -layer M2 -resistance 3.95E-02 -capacitance 3.12E-01
set_layer_rc -layer M3 -resistance 3.97E-02 -capacitance 2.84E-01
set_layer_rc -layer M4 -resistance 2.95E-02 -capacitance 3.17E-01
set_layer_rc -layer M5 -resistance 3.31E-02 -capacitance 3.02E-01
set_layer_rc -layer M6 -resistance 2.49E-02 -capacitance 3.00E-01
set_layer_rc -layer M7 -resistance 2.91E-02 -capacitance 3.02E-01
