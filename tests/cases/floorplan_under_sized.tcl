# ----------------------------------------------------------------------------
# floorplan_under_sized.tcl : floorplan sized for a fifth less cell area
# ----------------------------------------------------------------------------

set cell_area [odb::dbDoubleProperty_find $block floorplan_cell_area]
$cell_area setValue [expr {0.8 * [$cell_area getValue]}]
