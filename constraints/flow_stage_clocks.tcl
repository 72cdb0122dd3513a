# ----------------------------------------------------------------------------
# flow_stage_clocks.tcl : core_clk period and clock uncertainty
# ----------------------------------------------------------------------------
# Both modes' constraints, synthesis, the benches and the layout settings
# take the core_clk period of the functional mode from here (ps).
set core_period       1111
set setup_uncertainty 35
set hold_uncertainty  8
