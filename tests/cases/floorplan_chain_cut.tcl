# ----------------------------------------------------------------------------
# floorplan_chain_cut.tcl : one scan input cut loose from its chain
# ----------------------------------------------------------------------------

set listing [open $::env(SCAN_CHAIN_FILE)]
while {[gets $listing line] >= 0} {
  lassign [split $line "\t"] chain position clock name
  if {$chain eq "3" && $position eq "10"} {
    [[$block findInst $name] findITerm SI] disconnect
  }
}
close $listing
