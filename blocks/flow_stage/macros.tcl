# ----------------------------------------------------------------------------
# macros.tcl : macro rows, pin channels and keep-outs
# ----------------------------------------------------------------------------

# Every macro has its pins on the left edge (M4), so a pair is one macro
# mirrored (MY) beside one upright (R0), their pins facing one channel
# between them. MX would take the pins off the M4 tracks and is not used.

set pin_channel  [ord::microns_to_dbu 8.0]
set pair_gap     [ord::microns_to_dbu 2.0]
set macro_halo   [ord::microns_to_dbu 1.08]

set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_y0   [$core yMin]
set core_x1   [$core xMax]
set core_y1   [$core yMax]
set site_step [[lindex [$block getRows] 0] getSpacing]
set m4_pitch  [[$tech findLayer M4] getPitch]

# Round x up to a site of the rows, y down to an M4 track
proc snap_x {x} {
  global core_x0 site_step
  set sites [expr {($x - $core_x0 + $site_step - 1) / $site_step}]
  return [expr {$core_x0 + $sites * $site_step}]
}

proc snap_y {y} {
  global m4_pitch
  return [expr {($y / $m4_pitch) * $m4_pitch}]
}

# The one instance of a macro master whose name ends as given
proc find_macro {master pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "${pattern}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [$master getWidth] [$master getHeight]]
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Place a mirrored pair from x and return the x where the pair ends
set pin_channels {}
proc put_pair {left right x y} {
  global pin_channel pin_channels
  set width [[$left getMaster] getWidth]
  put_macro $left $x $y MY
  set right_x [snap_x [expr {$x + $width + $pin_channel}]]
  put_macro $right $right_x $y R0
  lappend pin_channels [list [expr {$x + $width}] $y $right_x [expr {$y + [[$left getMaster] getHeight]}]]
  return [expr {$right_x + [[$right getMaster] getWidth]}]
}

lassign [master_size fakeregfile_64x64]  buffer_width  buffer_height
lassign [master_size fakeregfile_128x64] context_width context_height
lassign [master_size fakeram7_64x256]    action_width  action_height

# ============================================================================
# Packet buffer: two pairs at the north-west corner
# ============================================================================
set buffer_y [snap_y [expr {$core_y1 - $buffer_height}]]
set x $core_x0
foreach {left right} {0 1 2 3} {
  set x [put_pair [find_macro fakeregfile_64x64 u_macro$left] \
                  [find_macro fakeregfile_64x64 u_macro$right] $x $buffer_y]
  set x [snap_x [expr {$x + $pair_gap}]]
}

# ============================================================================
# Context banks 0 and 1: north row, slice by slice
# ============================================================================
set north_y [snap_y [expr {$core_y1 - $context_height}]]
set north_x0 $x
for {set slice 0} {$slice < 4} {incr slice} {
  set x [put_pair [find_macro fakeregfile_128x64 u_bank0_macro$slice] \
                  [find_macro fakeregfile_128x64 u_bank1_macro$slice] $x $north_y]
  set north_x1 $x
  set x [snap_x [expr {$x + $pair_gap}]]
}

# ============================================================================
# Action memory and banks 2 and 3: south row, ending under the north row
# ============================================================================
# The action memory faces east towards the ALUs; the bank pairs take the
# same slice order as the north row.
set action [find_macro fakeram7_64x256 u_macro]
set action_x [snap_x [expr {$north_x1 - $action_width}]]
put_macro $action $action_x $core_y0 MY

set row_width [expr {$north_x1 - $north_x0}]
set south_x0 [snap_x [expr {$action_x - $pair_gap - $row_width}]]
if {$south_x0 < $core_x0} {
  error "floorplan: the south macro row does not fit west of the action memory"
}
set x $south_x0
for {set slice 0} {$slice < 4} {incr slice} {
  set x [put_pair [find_macro fakeregfile_128x64 u_bank2_macro$slice] \
                  [find_macro fakeregfile_128x64 u_bank3_macro$slice] $x $core_y0]
  set x [snap_x [expr {$x + $pair_gap}]]
}
set south_x1 [expr {$action_x + $action_width}]

# ============================================================================
# Keep-outs
# ============================================================================
# A hard halo around each macro, and a soft blockage over each pin channel
# so that only repair buffers land beside the pins.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max($core_x0, [$box xMin] - $macro_halo)}] \
    [expr {max($core_y0, [$box yMin] - $macro_halo)}] \
    [expr {min($core_x1, [$box xMax] + $macro_halo)}] \
    [expr {min($core_y1, [$box yMax] + $macro_halo)}]
}

foreach channel $pin_channels {
  lassign $channel x0 y0 x1 y1
  set y0 [expr {$y0 == $core_y0 ? $y0 : $y0 - $macro_halo}]
  set y1 [expr {min($core_y1, $y1 + $macro_halo)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1]
  $blockage setSoft
}

puts [format "floorplan: north macro row %.2f to %.2f um, south row %.2f to %.2f um" \
  [ord::dbu_to_microns $north_x0] [ord::dbu_to_microns $north_x1] \
  [ord::dbu_to_microns $south_x0] [ord::dbu_to_microns $south_x1]]
