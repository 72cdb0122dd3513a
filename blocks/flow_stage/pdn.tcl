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
# Each M8 strap lies centred over an M6 strap of its net. The two nets' M6
# straps are half a period apart, so that an M8 strap of each net fits in
# every M6 period, and both nets reach within 3.7 um of the north and south
# edges, where the macro rows draw most of the current. The M9 pairs start with
# power at the west edge, so that VDD reaches the north-west corner as
# closely as VSS does. With M8 over every third period, ground first, the
# north-west buffer macros hung on one VDD via stack 12 um of M8 away from
# the nearest VDD M9 strap, and the static drop there reached 4.7%.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   4.32
set m6_width   0.288
set m6_pitch   5.4
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]
set m6_offset  1.0
set m8_width   1.6
set m8_pitch   $m6_pitch
set m8_spacing [expr {$m6_pitch / 2 - $m8_width}]
set m8_offset  $m6_offset
set m9_width   1.6
set m9_pitch   10.8
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_offset  0.4

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8}

# The default cut pitch between M8 and M9 breaks the kit's via spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================
# The macros' supply pins run across them on M4. The core's M5 straps
# crossed some of them only once per net, or under an M7 band where no
# via stack can stand (u_buffer.u_macro2). Four M5 pairs of the macro's
# own, 2.4 um apart with the outer ones within 0.5 um of its ends, take
# every pin to the M6 straps, which carry the current to the via columns
# beside the bands.
set macro_m5_pitch  2.4
set macro_m5_offset 0.35
define_pdn_grid -name macro -macro -default -voltage_domains CORE
add_pdn_stripe -grid macro -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch \
  -offset $macro_m5_offset -starts_with POWER
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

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
