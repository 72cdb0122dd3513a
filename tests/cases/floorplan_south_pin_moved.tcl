# ----------------------------------------------------------------------------
# floorplan_south_pin_moved.tcl : core_clk two M5 tracks off its place
# ----------------------------------------------------------------------------

set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {2 * [$layer getPitch]}]
set x0 [expr {[$box xMin] + $shift}]
set x1 [expr {[$box xMax] + $shift}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
