# ----------------------------------------------------------------------------
# route_signal_wires.tcl : signal wires in an M7 band and on M8
# ----------------------------------------------------------------------------

set case_die  [$block getDieArea]
set case_core [$block getCoreArea]
lassign [lindex [m7_band_spans] 0] case_x0 case_x1
set case_x [expr {($case_x0 + $case_x1) / 2}]
set case_y [expr {([$case_core yMin] + [$case_core yMax]) / 2}]

foreach {case_name case_layer} {case_wire_m7 M7 case_wire_m8 M8} {
  set case_encoder [odb::dbWireEncoder]
  $case_encoder begin [odb::dbWire_create [odb::dbNet_create $block $case_name]]
  $case_encoder newPath [$tech findLayer $case_layer] ROUTED
  $case_encoder addPoint $case_x $case_y
  if {$case_layer eq "M7"} {
    $case_encoder addPoint $case_x [expr {$case_y + 4000}]
  } else {
    $case_encoder addPoint [expr {$case_x + 4000}] $case_y
  }
  $case_encoder end
}
