# ----------------------------------------------------------------------------
# route_overflow.tcl : three fifths of every layer's tracks kept back
# ----------------------------------------------------------------------------

set route_adjustment 0.6
