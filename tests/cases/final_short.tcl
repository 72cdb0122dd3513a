# ----------------------------------------------------------------------------
# final_short.tcl : a loose M2 wire across the routed rows
# ----------------------------------------------------------------------------

set case_core [$block getCoreArea]
set case_x [expr {([$case_core xMin] + [$case_core xMax]) / 2}]
set case_y [expr {([$case_core yMin] + [$case_core yMax]) / 2}]
set case_encoder [odb::dbWireEncoder]
$case_encoder begin [odb::dbWire_create [odb::dbNet_create $block case_short]]
$case_encoder newPath [$tech findLayer M2] ROUTED
$case_encoder addPoint $case_x $case_y
$case_encoder addPoint [expr {$case_x + 20000}] $case_y
$case_encoder end
