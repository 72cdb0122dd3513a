# ----------------------------------------------------------------------------
# setup.tcl : kit views, block, constraints and stage checks
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set tech_dir     $::env(TECH_DIR)
set block_dir    $::env(BLOCK_DIR)
set report_dir   $::env(REPORT_DIR)
file mkdir $report_dir

# ============================================================================
# Kit views
# ============================================================================
# The technology set-up lists the kit's files and the approved cells. The
# slow corner comes without SLVT, which only a later swap may bring in.
source $tech_dir/cells.tcl

# A block setting that make passes in the environment
proc block_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup: make passes no $name"
  }
  return $::env($name)
}

# Design name, clocks and stage settings of the block
source $block_dir/setup.tcl

foreach lef [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}

# Placement times the slow corner alone. The later stages set
# timing_corners first, and every corner gets the macros' typical views.
if {![info exists timing_corners]} {
  set timing_corners {slow}
}
if {[llength $timing_corners] == 1} {
  foreach lib [concat [set tech_${timing_corners}_libs] $tech_macro_libs] {
    read_liberty $lib
  }
} else {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [concat [set tech_${corner}_libs] $tech_macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# ============================================================================
# Design
# ============================================================================
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(DESIGN_NETLIST)
  link_design $design_name
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Cells that no step may add
set_dont_use $tech_dont_use_layout

# Empty sites kept beside the cells that the block names by pattern
if {[info exists place_padding]} {
  foreach {pattern left right} $place_padding {
    set padded {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lappend padded [$inst getName]
      }
    }
    if {[llength $padded] == 0 && [info exists ::env(STAGE_INPUT)]} {
      error "setup: no instance matches the padding pattern $pattern"
    }
    if {[llength $padded] > 0} {
      set_placement_padding -instances $padded -left $left -right $right
    }
  }
}

# ============================================================================
# Constraints and wire values
# ============================================================================
# A constraint that names a missing object only warns in the reader, which
# would leave part of the design untimed: stop the stage instead.
proc read_constraint_file {file args} {
  tee -quiet -variable sdc_messages [concat [list read_sdc] $args [list $file]]
  puts $sdc_messages
  set missing [regexp -all -line {not found} $sdc_messages]
  if {$missing > 0} {
    error "constraints: $missing objects named in $file were not found"
  }
}

# From the clock tree on, the scan shift mode is timed beside the
# functional one, in scenes of its own at each corner (shift_slow and so
# on), so that repair sees its hold and removal checks too. The stages
# after the tree read the files again, so that the port budgets follow it.
set timing_scenes $timing_corners
if {[info exists timing_modes] && [lsearch -exact $timing_modes shift] >= 0} {
  set_mode func
}
proc read_constraints {} {
  global timing_modes timing_corners timing_scenes tech_macro_libs
  read_constraint_file $::env(DESIGN_SDC)
  if {![info exists timing_modes] || [lsearch -exact $timing_modes shift] < 0} {
    return
  }
  read_constraint_file $::env(SHIFT_SDC) -mode shift
  if {[llength $timing_scenes] == [llength $timing_corners]} {
    foreach corner $timing_corners {
      global tech_${corner}_libs
      define_scene shift_$corner -mode shift -liberty [concat [set tech_${corner}_libs] $tech_macro_libs]
      lappend timing_scenes shift_$corner
    }
    set_mode func
  }
}
read_constraints

source $platform_dir/setRC.tcl

# Layer and via values fitted to extraction of the block replace the
# platform's where they are given
if {![file exists $block_dir/layer_rc.tcl]} {
  error "setup: the block gives no layer values in $block_dir/layer_rc.tcl (make rc-fit writes them)"
}
source $block_dir/layer_rc.tcl

# The platform gives M8 and M9 no resistance, which grid analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Stage checks
# ============================================================================
proc check_constraints {} {
  tee -quiet -variable report {check_setup -unconstrained_endpoints -verbose}
  puts $report
  if {[regexp {unconstrained endpoint} $report]} {
    error "constraints: the design has unconstrained endpoints"
  }
  puts "constraints: every endpoint is constrained"
}

# Before legalization cells sit off the rails, so only the grid is checked
proc check_supplies {{placed_cells 1}} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr loose
        if {$loose <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$loose > 0} {
    error "supply: $loose supply pins without a global connection"
  }
  foreach net {VDD VSS} {
    if {$placed_cells} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supply: every supply pin is connected and both grids are whole"
}

# Macros must lie inside the core, apart, with pins on the M4 tracks
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_width != 0 || $y0 % $track_pitch != 0} {
      lappend faults "$name at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) is off the placement grid"
    }
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
      lappend faults "$name has orientation [$inst getOrient], which puts its pins off track"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults] > 0} {
    error "macro: [llength $faults] illegal macro placements"
  }
  puts "macro: [llength $boxes] macros legal"
}

# Reserved M7 bands in database units
proc m7_band_spans {} {
  global tech_dir
  uplevel #0 [list source $tech_dir/m7_bands.tcl]
  set die [[ord::get_db_block] getDieArea]
  set spans {}
  foreach band [m7_bands [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die xMax]]] {
    lappend spans [list [ord::microns_to_dbu [lindex $band 0]] [ord::microns_to_dbu [lindex $band 1]]]
  }
  return $spans
}

# Every band must still lie under its full-height M7 blockage
proc check_m7_blockages {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bands [m7_band_spans]
  set blocked 0
  foreach band $bands {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M7" && [$box xMin] <= [lindex $band 0] \
          && [$box xMax] >= [lindex $band 1] && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        incr blocked
        break
      }
    }
  }
  if {$blocked != [llength $bands]} {
    error "route: only $blocked of [llength $bands] M7 bands lie under a routing blockage"
  }
  puts "route: all [llength $bands] M7 bands under routing blockages"
}

# No signal wire or via may touch M7 inside a band, nor any layer above M7
proc check_routed_layers {} {
  global tech_power_only_layers
  set block [ord::get_db_block]
  set bands [m7_band_spans]
  set faults {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {[lsearch -exact $tech_power_only_layers $layer] >= 0} {
          lappend faults "[$net getName] is routed on $layer"
        }
        if {$layer ne "M7"} {
          continue
        }
        foreach band $bands {
          if {[$shape xMin] < [lindex $band 1] && [$shape xMax] > [lindex $band 0]} {
            lappend faults "[$net getName] has M7 at [ord::dbu_to_microns [$shape xMin]] um, inside a band"
          }
        }
      }
    }
  }
  foreach fault [lrange $faults 0 9] {
    puts "route: $fault"
  }
  if {[llength $faults] > 0} {
    error "route: [llength $faults] signal wires on reserved M7 tracks or supply-only layers"
  }
  puts "route: no signal wire in the M7 bands or on $tech_power_only_layers"
}

# Total overflow from the router's final congestion table
proc route_overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "route: no congestion table in the global route's report"
  }
  return $overflow
}

# Violations left by the last iteration of the detailed route
proc route_violations {log} {
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "route: the detailed route reported no violation count"
  }
  return [lindex $counts end]
}

# ============================================================================
# Stage reports
# ============================================================================
# Setup at the slow corner, hold at the fast one and both at the typical
# one, hold of the shift mode at the fast corner, and a summary line for
# each scene
proc report_stage_timing {stage} {
  global report_dir timing_scenes
  set fields {slew capacitance fanout}
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields $fields -digits 1 > $report_dir/${stage}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields $fields -digits 1 > $report_dir/${stage}_hold_fast.rpt
  report_checks -path_delay min_max -scenes typical -group_path_count 10 -endpoint_path_count 1 \
    -fields $fields -digits 1 > $report_dir/${stage}_typical.rpt
  if {[lsearch -exact $timing_scenes shift_fast] >= 0} {
    report_checks -path_delay min -scenes shift_fast -group_path_count 20 -endpoint_path_count 1 \
      -fields $fields -digits 1 > $report_dir/${stage}_shift_hold_fast.rpt
  }
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/${stage}_electrical.rpt

  # Case analysis holds scan_en in both modes and hides its tree from the
  # report, so the tree is reported once more with scan_en free
  unset_case_analysis [get_ports scan_en]
  report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report_dir/${stage}_electrical.rpt
  read_constraints

  foreach scene $timing_scenes {
    puts [format "timing: %s %-13s setup WNS %+7.1f TNS %8.1f ps, hold WNS %+6.1f TNS %7.1f ps" \
      $stage $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }

  set electrical [open $report_dir/${stage}_electrical.rpt]
  set faults [regexp -all -line {VIOLATED} [read $electrical]]
  close $electrical
  puts "timing: $stage $faults slew, capacitance or fanout violations"
}

# Worst hold slack at the slow and fast corners, in every mode timed
proc worst_hold {} {
  global timing_scenes
  set slacks {}
  foreach scene $timing_scenes {
    if {[regexp {(^|_)(slow|fast)$} $scene]} {
      lappend slacks [worst_slack -min -scene $scene]
    }
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# The specification's setup reserve of the stage at the slow corner, and
# hold at the slow and fast corners in both modes, each told as met or
# missed
proc report_stage_targets {stage setup_reserve} {
  set setup [worst_slack -max -scene slow]
  set hold [worst_hold]
  set verdict [expr {$setup >= $setup_reserve ? "met" : "MISSED"}]
  puts [format "timing: %s setup reserve %d ps %s, slow setup WNS %+.1f ps" $stage $setup_reserve $verdict $setup]
  set verdict [expr {$hold >= 0 ? "met" : "MISSED"}]
  puts [format "timing: %s hold %s, worst at slow and fast %+.1f ps" $stage $verdict $hold]
}

# Clock arrival at the registers of each clock, late at the slow corner
# and early at the fast one, with the macros' clock pins apart. The
# timer's reports of latency and skew go to the file.
proc report_stage_clocks {stage} {
  global report_dir timing_corners
  set listing [open $report_dir/${stage}_clocks.rpt w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach corner $timing_corners {
      tee -quiet -variable latency [list report_clock_latency -clocks $name -scenes $corner]
      tee -quiet -variable skew [list report_clock_skew -clocks $name -scenes $corner]
      puts $listing "$latency\n$skew"
    }

    set late {}
    set early {}
    set macro_late {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_late [get_property $pin arrival_max_rise]
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $late] == 0} {
      error "clock: $name reaches no register"
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set line [format "clock: %s %-8s %5d registers, slow %.1f to %.1f ps (mean %.1f, skew %.1f), fast %.1f to %.1f ps (skew %.1f)" \
      $stage $name [llength $late] [lindex $late 0] [lindex $late end] $mean \
      [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0] [lindex $early end] \
      [expr {[lindex $early end] - [lindex $early 0]}]]
    if {[llength $macro_late] > 0} {
      set macro_late [lsort -real $macro_late]
      append line [format ", %d macros slow %.1f to %.1f ps" \
        [llength $macro_late] [lindex $macro_late 0] [lindex $macro_late end]]
    }
    puts $line
  }
  close $listing
}

# ============================================================================
# Stage output
# ============================================================================
proc write_stage {} {
  set output $::env(STAGE_OUTPUT)
  write_db $output
  write_def [file rootname $output].def
}
