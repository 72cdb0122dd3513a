# ----------------------------------------------------------------------------
# targets_reserve_uncertainty.tcl : core_clk uncertainty raised by 100 ps
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 135 [get_clocks core_clk]
set_clock_uncertainty -hold 108 [get_clocks core_clk]
