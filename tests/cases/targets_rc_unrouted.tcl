# ----------------------------------------------------------------------------
# targets_rc_unrouted.tcl : every signal wire of the routed block removed
# ----------------------------------------------------------------------------

foreach case_net [$block getNets] {
  if {[$case_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$case_net getWire]
  }
}
