# ----------------------------------------------------------------------------
# floorplan_signal_wires.tcl : signal wires in an M7 band and on M8
# ----------------------------------------------------------------------------

lassign [lindex [m7_bands [um [$die xMin]] [um [$die xMax]]] 0] band_x0 band_x1
set x [ord::microns_to_dbu [expr {($band_x0 + $band_x1) / 2}]]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set nets [$block getNets]

foreach {net layer} [list [lindex $nets 100] M7 [lindex $nets 200] M8] {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $layer] ROUTED
  if {$layer eq "M7"} {
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 4000}]
  } else {
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 4000}] $y
  }
  $encoder end
}
