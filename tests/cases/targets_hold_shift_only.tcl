# ----------------------------------------------------------------------------
# targets_hold_shift_only.tcl : core_clk hold uncertainty raised by 200 ps
# in the scan shift mode alone
# ----------------------------------------------------------------------------
# The functional mode keeps its constraints, so the only hold misses are in
# the shift mode. A session that times the functional mode alone has no
# shift mode, and the case changes nothing there.

if {[lsearch -exact [lmap mode [get_modes] {get_name $mode}] shift] >= 0} {
  set_mode shift
  set_clock_uncertainty -hold 208 [get_clocks core_clk]
  set_mode func
}
