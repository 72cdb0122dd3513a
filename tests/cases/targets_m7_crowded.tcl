# ----------------------------------------------------------------------------
# targets_m7_crowded.tcl : a net drawn on every M7 track, end to end
# ----------------------------------------------------------------------------

set case_layer [$tech findLayer M7]
set case_net [odb::dbNet_create $block case_m7_crowd]
set case_wire [odb::dbWire_create $case_net]
set case_encoder [odb::dbWireEncoder]
$case_encoder begin $case_wire
foreach x [[$block findTrackGrid $case_layer] getGridX] {
  $case_encoder newPath $case_layer ROUTED
  $case_encoder addPoint $x [$die yMin]
  $case_encoder addPoint $x [$die yMax]
}
$case_encoder end
