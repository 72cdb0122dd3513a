# ----------------------------------------------------------------------------
# check_m7.tcl : M7 use of a routed database against its capacity
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/check_common.tcl
source $::env(TECH_DIR)/cells.tcl
source $::env(TECH_DIR)/m7_bands.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
apply_case

# ============================================================================
# Targets
# ============================================================================
# The block's band rule reserves m7_band_tracks in every m7_band_period
# for the chip's buses, and the block may fill the rest of the M7 tracks.
# Whole bands leave the reserved share up to 1% short of the rule.
if {![info exists m7_band_period]} {
  error "check_m7: $::env(TECH_DIR)/m7_bands.tcl gives no band period, run the technology set-up again"
}
set reserved_share [expr {double($m7_band_tracks) / $m7_band_period}]
set usage_limit    [expr {1.0 - $reserved_share}]
set share_tolerance 0.01

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ============================================================================
# Capacity
# ============================================================================
set layer [$tech findLayer M7]
if {$layer eq "NULL" || $tech_max_signal_layer ne "M7"} {
  error "check_m7: the set-up has no M7 as top signal layer"
}
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  error "check_m7: the database has no M7 tracks"
}
set tracks [$grid getGridX]
if {[llength $tracks] == 0} {
  error "check_m7: the M7 track grid has no vertical tracks"
}

set bands {}
foreach band [m7_bands [um [$die xMin]] [um [$die xMax]]] {
  lappend bands [list [ord::microns_to_dbu [lindex $band 0]] [ord::microns_to_dbu [lindex $band 1]]]
}
set reserved 0
foreach x $tracks {
  foreach band $bands {
    if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
set free [expr {[llength $tracks] - $reserved}]
set height [um [$die dy]]
set capacity [expr {[llength $tracks] * $height}]
set free_capacity [expr {$free * $height}]

# ============================================================================
# Use
# ============================================================================
# Wire length on M7 of every signal net, each segment counted over its
# long side. Via enclosures are left out.
set used 0.0
set segments 0
set nets 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" || [$net getWire] eq "NULL"} {
    continue
  }
  set on_m7 0
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
      continue
    }
    set used [expr {$used + [um [expr {max([$shape getDX], [$shape getDY])}]]}]
    incr segments
    set on_m7 1
  }
  incr nets $on_m7
}

# ============================================================================
# Items
# ============================================================================
set share [expr {double($reserved) / [llength $tracks]}]
item m7_reserved_share [expr {$share >= $reserved_share - $share_tolerance}] \
  [format "%d of %d M7 tracks in %d bands (%.1f %%), %d in every %d reserved" \
    $reserved [llength $tracks] [llength $bands] [expr {100.0 * $share}] $m7_band_tracks $m7_band_period]
item m7_usage [expr {$used <= $usage_limit * $capacity}] \
  [format "%.0f um of M7 wire in %d segments on %d nets, %.1f %% of %.0f um over the die, limit %.1f %%" \
    $used $segments $nets [expr {100.0 * $used / $capacity}] $capacity [expr {100.0 * $usage_limit}]]
info_line m7_free_tracks [format "%.1f %% of the %d tracks outside the bands (%.0f um) in use" \
  [expr {100.0 * $used / $free_capacity}] $free $free_capacity]

verdict check_m7
