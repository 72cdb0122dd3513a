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
# Pins
# ============================================================================
# Header vectors on the west and east edges, everything else on the south
# edge beside the logic that uses it: the ring, its clock and reset and
# chain 0 west of the south macro row, the rest east of it.
set west_pins {}
set east_pins {}
set south_west_pins {}
set south_east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  switch -regexp -- $name {
    {^hdr_in_}                                  { lappend west_pins $name }
    {^hdr_out_}                                 { lappend east_pins $name }
    {^ring_|^cfg_|^scan_in\[0\]|^scan_out\[0\]} { lappend south_west_pins $name }
    default                                     { lappend south_east_pins $name }
  }
}

set west_top   [ord::dbu_to_microns [expr {$buffer_y - $macro_halo}]]
set south_gap0 [ord::dbu_to_microns [expr {$south_x0 - $macro_halo}]]
set south_gap1 [ord::dbu_to_microns [expr {$south_x1 + $macro_halo}]]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$core_margin + 1}]-$west_top
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_west_pins -region bottom:[expr {$core_margin + 1}]-$south_gap0
set_io_pin_constraint -pin_names $south_east_pins \
  -region bottom:$south_gap1-[expr {$die_width - $core_margin - 1}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
