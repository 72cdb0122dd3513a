# ----------------------------------------------------------------------------
# floorplan.tcl : die, macros, pins and taps of flow_stage
# ----------------------------------------------------------------------------

# ============================================================================
# Core size
# ============================================================================
# Cell area counted after the scan swap, so that the swap does not raise
# the starting utilization
set target_utilization 0.52

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Height in steps of whole rows that are also whole M4 pitches (8 rows),
# so that both macro rows sit flush with the core edges with their pins on
# the M4 tracks. The same step is the core margin.
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set divisor $row_height
set rest $m4_pitch
while {$rest > 0} {
  lassign [list $rest [expr {$divisor % $rest}]] divisor rest
}
set height_step [ord::dbu_to_microns [expr {$row_height / $divisor * $m4_pitch}]]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set core_margin $height_step

# The outline was sized for 52% starting utilization on the netlist at
# the freeze of the RTL (63 steps of eight rows by 3,743 sites, 3:2 wide)
# and is kept from then on. Utilization is reported against it.
set core_rows   63
set core_sites  3743
set core_height [expr {$core_rows * $height_step}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2 after the scan swap, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f %% against %.0f %% planned" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $target_utilization}]]

# Kept in the database for the floorplan check after placement
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block target_utilization $target_utilization

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macros and keep-outs
# ============================================================================
source $block_dir/macros.tcl

# ============================================================================
# Taps
# ============================================================================
# Taps every 50 um in a row, offset by half in the next, keep every cell
# within about 13 um of a tap on both of its wells, against the kit's 30.
set halo_um [ord::dbu_to_microns $macro_halo]
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $halo_um -halo_width_y $halo_um

# ============================================================================
# Header pins
# ============================================================================
# Copies are chained west to east, so hdr_out of one copy faces hdr_in of
# the next. Each input bit and its output bit take the same M4 track on
# the two edges, and the seam between copies is then one straight wire a
# net. The band ends just below the packet buffer's halo, beside the input
# registers and the buffer's write data, with one free track between pins.
# The handshake takes the band's lowest slots, nearest the middle of the
# die, and the data bits follow in order upwards.
set header_pairs [list {hdr_in_tvalid hdr_out_tvalid} {hdr_in_tready hdr_out_tready}]
set data_bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^hdr_in_tdata\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set data_bits [expr {max($data_bits, $bit + 1)}]
  }
}
for {set bit 0} {$bit < $data_bits} {incr bit} {
  lappend header_pairs [list "hdr_in_tdata\[$bit\]" "hdr_out_tdata\[$bit\]"]
}
foreach pair $header_pairs {
  foreach name $pair {
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name for the header pin band"
    }
  }
}

set header_layer    [$tech findLayer M4]
set header_grid     [$block findTrackGrid $header_layer]
set header_tracks   [$header_grid getGridY]
set header_pitch    2
set header_width    [$header_layer getWidth]
set header_top      [expr {$buffer_y - $macro_halo}]
set die             [$block getDieArea]

# Pin shapes as the pin placer draws them, the layer's minimum area at
# its width, rounded up to an even length
set header_length [expr {int(ceil(double([$header_layer getArea]) / $header_width))}]
set header_length [expr {$header_length + $header_length % 2}]

# Highest track whose pin stays below the halo
set top_track -1
for {set index 0} {$index < [llength $header_tracks]} {incr index} {
  if {[lindex $header_tracks $index] + $header_width / 2 <= $header_top} {
    set top_track $index
  }
}
set first_track [expr {$top_track - $header_pitch * ([llength $header_pairs] - 1)}]
if {$first_track < 0 || [lindex $header_tracks $first_track] - $header_width / 2 < [$die yMin] + [ord::microns_to_dbu $core_margin]} {
  error "floorplan: the header pin band does not fit below the packet buffer"
}

set slot 0
foreach pair $header_pairs {
  set y [ord::dbu_to_microns [lindex $header_tracks [expr {$first_track + $header_pitch * $slot}]]]
  lassign $pair west_name east_name
  place_pin -pin_name $west_name -layer M4 -location [list 0 $y] \
    -pin_size [list [ord::dbu_to_microns $header_length] [ord::dbu_to_microns $header_width]] -force_to_die_boundary
  place_pin -pin_name $east_name -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] $y] \
    -pin_size [list [ord::dbu_to_microns $header_length] [ord::dbu_to_microns $header_width]] -force_to_die_boundary
  incr slot
}
puts [format "floorplan: %d header pin pairs on M4 from y = %.3f to %.3f um, every %d tracks" \
  [llength $header_pairs] \
  [ord::dbu_to_microns [expr {[lindex $header_tracks $first_track] - $header_width / 2}]] \
  [ord::dbu_to_microns [expr {[lindex $header_tracks $top_track] + $header_width / 2}]] $header_pitch]

# ============================================================================
# South pins
# ============================================================================
# Each group of the block's south_pin_groups starts on the M5 track at its
# first place and takes every second track eastwards, so every pin keeps
# its place from run to run and nothing is left to the pin placer.
set south_layer  [$tech findLayer M5]
set south_grid   [$block findTrackGrid $south_layer]
set south_tracks [$south_grid getGridX]
set south_width  [$south_layer getWidth]
set south_length [expr {int(ceil(double([$south_layer getArea]) / $south_width))}]
set south_length [expr {$south_length + $south_length % 2}]

set south_placed {}
foreach {group first names} $south_pin_groups {
  set track [lsearch -exact -integer $south_tracks [ord::microns_to_dbu $first]]
  if {$track < 0} {
    error "floorplan: the $group pins start at $first um, off the M5 tracks"
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name for the $group pins"
    }
    if {[lsearch -exact $south_placed $name] >= 0} {
      error "floorplan: port $name has two places in the south pin groups"
    }
    set x [ord::dbu_to_microns [lindex $south_tracks $track]]
    place_pin -pin_name $name -layer M5 -location [list $x 0] \
      -pin_size [list [ord::dbu_to_microns $south_width] [ord::dbu_to_microns $south_length]] -force_to_die_boundary
    lappend south_placed $name
    incr track 2
  }
  puts [format "floorplan: %d %s pins on M5 from x = %.3f um, every 2 tracks" [llength $names] $group $first]
}

# Every signal port has its place
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  if {![string match hdr_* $name] && [lsearch -exact $south_placed $name] < 0} {
    error "floorplan: port $name has no place in the south pin groups"
  }
}
