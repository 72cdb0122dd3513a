# ----------------------------------------------------------------------------
# layout_macro_overlap.tcl : two context macros on one spot
# ----------------------------------------------------------------------------

set inst [find_macro fakeregfile_128x64 u_bank1_macro0]
$inst setPlacementStatus PLACED
$inst setLocation {*}[[find_macro fakeregfile_128x64 u_bank0_macro0] getLocation]
$inst setPlacementStatus FIRM
