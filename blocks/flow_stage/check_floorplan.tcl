# ----------------------------------------------------------------------------
# check_floorplan.tcl : flow_stage macro pairs and rows
# ----------------------------------------------------------------------------

# ============================================================================
# Pairs
# ============================================================================
set pairs {}
for {set slice 0} {$slice < 4} {incr slice} {
  lappend pairs [list fakeregfile_128x64 u_bank0_macro$slice u_bank1_macro$slice]
  lappend pairs [list fakeregfile_128x64 u_bank2_macro$slice u_bank3_macro$slice]
}
lappend pairs {fakeregfile_64x64 u_macro0 u_macro1} {fakeregfile_64x64 u_macro2 u_macro3}
set pair_faults {}
foreach pair $pairs {
  lassign $pair master left right
  lappend pair_faults {*}[pair_of [find_macro $master $left] [find_macro $master $right]]
}
item macro_pairs [expr {[llength $pair_faults] == 0}] \
  [expr {[llength $pair_faults] ? [join $pair_faults {; }] : "12 pairs face their pin channels"}]

# ============================================================================
# Rows
# ============================================================================
# Rows: banks 0 and 1 flush north, banks 2 and 3 and the action memory
# flush south, the packet buffer at the west end of the north row, the
# action memory at the east end of the south row facing east
set row_faults {}
set north_y [expr {[$core yMax] - [ord::microns_to_dbu $flush_tolerance]}]
set north_macros {}
set south_macros {}
for {set bank 0} {$bank < 4} {incr bank} {
  for {set slice 0} {$slice < 4} {incr slice} {
    set inst [find_macro fakeregfile_128x64 u_bank${bank}_macro$slice]
    if {$bank < 2} {
      lappend north_macros $inst
      if {[[$inst getBBox] yMax] < $north_y} {
        lappend row_faults "[$inst getName] is not flush north"
      }
    } else {
      lappend south_macros $inst
      if {[[$inst getBBox] yMin] != [$core yMin]} {
        lappend row_faults "[$inst getName] is not flush south"
      }
    }
  }
}
set north_west [tcl::mathfunc::min {*}[lmap inst $north_macros {[$inst getBBox] xMin}]]
for {set index 0} {$index < 4} {incr index} {
  set inst [find_macro fakeregfile_64x64 u_macro$index]
  if {[[$inst getBBox] yMax] < $north_y || [[$inst getBBox] xMax] > $north_west} {
    lappend row_faults "[$inst getName] is not west of the north row and flush north"
  }
}
set action [find_macro fakeram7_64x256 u_macro]
set south_east [tcl::mathfunc::max {*}[lmap inst $south_macros {[$inst getBBox] xMax}]]
set action_box [$action getBBox]
if {[$action_box yMin] != [$core yMin] || [$action_box xMin] < $south_east || [$action getOrient] ne "MY"} {
  lappend row_faults "[$action getName] does not end the south row facing east"
}
item macro_rows [expr {[llength $row_faults] == 0}] \
  [expr {[llength $row_faults] ? [join $row_faults {; }] : "banks 0-1 and buffer north, banks 2-3 and action memory south"}]

