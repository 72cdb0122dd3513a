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


# ============================================================================
# Header pins in line
# ============================================================================
# Each hdr_in pin on the west edge and its hdr_out pin on the east edge
# lie on one track of one layer, so the seam between chained copies is a
# straight wire a net
set pair_faults {}
set pair_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^hdr_in_(tdata\[[0-9]+\]|tvalid|tready)$} [$bterm getName] -> field]} {
    continue
  }
  incr pair_count
  set partner [$block findBTerm hdr_out_$field]
  if {$partner eq "NULL"} {
    lappend pair_faults "no hdr_out_$field"
    continue
  }
  set shapes {}
  foreach term [list $bterm $partner] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $shapes] != 2} {
    lappend pair_faults "hdr_*_$field has [llength $shapes] pin shapes, not 2"
    continue
  }
  lassign $shapes west east
  lassign $west west_layer west_x0 west_y0 west_x1 west_y1
  lassign $east east_layer east_x0 east_y0 east_x1 east_y1
  set west_y [expr {($west_y0 + $west_y1) / 2}]
  set east_y [expr {($east_y0 + $east_y1) / 2}]
  set tracks [[$block findTrackGrid $west_layer] getGridY]
  if {$west_layer ne $east_layer || $west_y != $east_y} {
    lappend pair_faults "hdr_in_$field at [um $west_y] um on [$west_layer getName], hdr_out_$field at [um $east_y] um on [$east_layer getName]"
  } elseif {$west_x0 != [$die xMin] || $east_x1 != [$die xMax]} {
    lappend pair_faults "hdr_*_$field not on the west and east edges"
  } elseif {[lsearch -exact -integer $tracks $west_y] < 0} {
    lappend pair_faults "hdr_*_$field at [um $west_y] um off the [$west_layer getName] tracks"
  }
}
if {$pair_count == 0} {
  lappend pair_faults "no hdr_in port found"
}
item header_pin_pairs [expr {[llength $pair_faults] == 0}] \
  [expr {[llength $pair_faults] ? "[llength $pair_faults] of $pair_count pairs: [join [lrange $pair_faults 0 4] {; }]" \
    : "$pair_count pairs, each on one track of one layer at both edges"}]

# ============================================================================
# South pins at their places
# ============================================================================
# Each south pin lies on the south edge on the M5 track that its group's
# first place and its order in the group give
set place_faults {}
set place_count 0
set south_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
foreach {group first names} $south_pin_groups {
  set track [lsearch -exact -integer $south_tracks [ord::microns_to_dbu $first]]
  if {$track < 0} {
    lappend place_faults "the $group group starts off the M5 tracks at $first um"
    continue
  }
  foreach name $names {
    incr place_count
    set x [lindex $south_tracks $track]
    incr track 2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend place_faults "no port $name"
      continue
    }
    set shapes {}
    foreach pin [$bterm getBPins] {
      lappend shapes {*}[$pin getBoxes]
    }
    if {[llength $shapes] != 1} {
      lappend place_faults "$name has [llength $shapes] pin shapes, not 1"
      continue
    }
    set box [lindex $shapes 0]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$box getTechLayer] getName] ne "M5" || $center != $x || [$box yMin] != [$die yMin]} {
      lappend place_faults [format "%s at x = %.3f um on %s, planned at %.3f um on M5" \
        $name [um $center] [[$box getTechLayer] getName] [um $x]]
    }
  }
}
if {$place_count == 0} {
  lappend place_faults "the block plans no south pins"
}
item south_pin_places [expr {[llength $place_faults] == 0}] \
  [expr {[llength $place_faults] ? "[llength $place_faults] of $place_count: [join [lrange $place_faults 0 4] {; }]" \
    : "$place_count south pins on their planned M5 tracks"}]
