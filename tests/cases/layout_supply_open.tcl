# ----------------------------------------------------------------------------
# layout_supply_open.tcl : a flop's power pin left off the grid
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
