# ----------------------------------------------------------------------------
# floorplan_pin_moved.tcl : a header input pin moved to the east edge
# ----------------------------------------------------------------------------

set pin [lindex [[$block findBTerm hdr_in_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
