# ----------------------------------------------------------------------------
# floorplan_m7_strap.tcl : a supply strap drawn in the first M7 band
# ----------------------------------------------------------------------------

lassign [lindex [m7_bands [um [$die xMin]] [um [$die xMax]]] 0] band_x0 band_x1
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [$tech findLayer M7] \
  [ord::microns_to_dbu $band_x0] [$core yMin] [ord::microns_to_dbu [expr {$band_x0 + 0.288}]] [$core yMax] STRIPE
