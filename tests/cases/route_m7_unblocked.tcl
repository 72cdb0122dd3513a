# ----------------------------------------------------------------------------
# route_m7_unblocked.tcl : the blockage over one M7 band removed
# ----------------------------------------------------------------------------

foreach case_obstruction [$block getObstructions] {
  if {[[[$case_obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $case_obstruction
    break
  }
}
