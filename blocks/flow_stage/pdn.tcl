# ----------------------------------------------------------------------------
# pdn.tcl : supply grid from the cell rails to the M9 pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap sizes
# ============================================================================
# Each M8 strap lies over an M6 strap of its net: ground over the first M6
# strap of every third period, power over the power strap of the next one.
# At every fourth period the rows and macros along the north edge hung on
# M5 alone for up to 19 um, and the static drop reached 5.7%. Every second
# period is closer than the grid generator allows for a pair of 1.6 um straps.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   4.32
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  1.0
set m8_width   1.6
set m8_pitch   [expr {3 * $m6_pitch}]
set m8_spacing [expr {$m6_pitch + $m6_width + $m6_spacing - $m8_width}]
set m8_offset  $m6_offset
set m9_width   1.6
set m9_pitch   21.6
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8}

# The default cut pitch between M8 and M9 breaks the kit's via spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================
# The macros' supply pins run across them on M4 and meet the M5 straps.
define_pdn_grid -name macro -macro -default -voltage_domains CORE
add_pdn_connect -grid macro -layers {M4 M5}

pdngen

# ============================================================================
# M6 to M8 stacks
# ============================================================================
# pdngen joins each M8 strap to the M6 strap under it along their whole
# length, with M7 fill beside the long vias, which would fill the reserved
# M7 bands. Each such stack and its fill are replaced by 4 x 4 cut arrays on
# columns between the bands, on M7 tracks, at the cut pitch of 0.078 um
# that V6 and V7 spacing needs.
set cut             [ord::microns_to_dbu 0.032]
set cut_gap         [ord::microns_to_dbu 0.046]
set enclosure       [ord::microns_to_dbu 0.011]
set pad_half        [expr {(4 * $cut + 3 * $cut_gap) / 2 + $enclosure}]
set m7_track_pitch  [ord::microns_to_dbu $m7_pitch]
set m7_track_offset [ord::microns_to_dbu $m7_offset]

proc column_via {name rule bottom cut_layer top bottom_enclosure} {
  global block tech cut cut_gap enclosure
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut_layer]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $cut_gap
  $params setYCutSpacing $cut_gap
  $params setNumCutRows 4
  $params setNumCutCols 4
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $bottom_enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $via setViaParams $params
  return $via
}
set via_m6_m7 [column_via m6_m7_column M7_M6 M6 V6 M7 0]
set via_m7_m8 [column_via m7_m8_column M8_M7 M7 V7 M8 $enclosure]

# Columns in the middle of each stretch of free M7 tracks
set free_x0 [expr {[$core xMin] + $pad_half}]
set columns {}
foreach band [concat [m7_bands 0 $die_width] [list [list $die_width $die_width]]] {
  set band_x0 [ord::microns_to_dbu [lindex $band 0]]
  set middle [expr {($free_x0 + $band_x0) / 2}]
  set column [expr {$m7_track_offset + (($middle - $m7_track_offset) / $m7_track_pitch) * $m7_track_pitch}]
  if {$column - $pad_half >= $free_x0 && $column + $pad_half <= min($band_x0, [$core xMax])} {
    lappend columns $column
  }
  set free_x0 [ord::microns_to_dbu [lindex $band 1]]
}

set stacks 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getBlockVia] eq "NULL"} {
        continue
      }
      set bottom [[[$box getBlockVia] getBottomLayer] getName]
      if {$bottom ne "M6" && $bottom ne "M7"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$bottom eq "M6"} {
        foreach x $columns {
          odb::dbSBox_create $swire $via_m6_m7 $x $y STRIPE
          odb::dbSBox_create $swire $via_m7_m8 $x $y STRIPE
          incr stacks
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}
puts "floorplan: [llength $columns] via columns, $stacks M6 to M8 stacks"
