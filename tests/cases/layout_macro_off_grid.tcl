# ----------------------------------------------------------------------------
# layout_macro_off_grid.tcl : one context macro moved off the grid
# ----------------------------------------------------------------------------

set inst [find_macro fakeregfile_128x64 u_bank0_macro0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10}] $y
$inst setPlacementStatus FIRM
