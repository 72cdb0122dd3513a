# ----------------------------------------------------------------------------
# floorplan_banks_swapped.tcl : a north bank macro traded with a south one
# ----------------------------------------------------------------------------

set north [find_macro fakeregfile_128x64 u_bank0_macro0]
set south [find_macro fakeregfile_128x64 u_bank2_macro0]
set north_place [$north getLocation]
$north setPlacementStatus PLACED
$south setPlacementStatus PLACED
$north setLocation {*}[$south getLocation]
$south setLocation {*}$north_place
