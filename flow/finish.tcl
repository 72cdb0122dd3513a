# ----------------------------------------------------------------------------
# finish.tcl : fill, final database, DEF, netlist and reports
# ----------------------------------------------------------------------------

set timing_corners {slow fast typical}
set timing_modes   {func shift}
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer

set extraction_rules $platform_dir/rcx_patterns.rules

if {![info exists ::env(SETUP_RESERVE)] || ![string is integer -strict $::env(SETUP_RESERVE)]} {
  error "final: SETUP_RESERVE, the block's setup reserve of the final layout in whole ps, is not set"
}

# ============================================================================
# Fill
# ============================================================================
# Decap cells fill most of each gap. They carry M1 shapes that can break
# the spacing to wires routed before them, so the routing is checked again
# once the rows are full.
filler_placement $tech_fill_cells
global_connect

# A test case may disturb the filled block here to show that a check
# fails.
if {[info exists ::env(CASE_SCRIPT)]} {
  source $::env(CASE_SCRIPT)
}

# Every site of every row must hold a cell
proc row_gaps {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set cells {}
    if {[dict exists $spans [$box yMin]]} {
      set cells [lsort -integer -index 0 [dict get $spans [$box yMin]]]
    }
    foreach span $cells {
      lassign $span x0 x1
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
        continue
      }
      if {$x0 > $x} {
        incr gaps
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
      incr gaps
    }
  }
  return $gaps
}

set gaps [row_gaps]
if {$gaps > 0} {
  error "fill: $gaps gaps left in the rows"
}
puts "fill: [llength [$block getRows]] rows filled from end to end"

check_placement -verbose
check_supplies

# The fillers must leave the routing clean
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set report [open $report_dir/6_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
  error "route: $markers violations after fill, see $report_dir/6_final_drc.rpt"
}
puts "route: no violation after fill"

set antenna_faults [check_antennas -report_file $report_dir/6_final_antennas.rpt]
puts "antenna: $antenna_faults nets over the technology's antenna rules"

# ============================================================================
# Counts
# ============================================================================
set counts [dict create total 0 fill 0 tap 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts total
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[lsearch -exact $tech_fill_cells [$master getName]] >= 0} {
    dict incr counts fill
  } elseif {[lsearch -exact $tech_tap_cells [$master getName]] >= 0} {
    dict incr counts tap
  }
}
puts [format "final: %d instances, %d without fill and taps (%d macros), %d fill, %d taps" \
  [dict get $counts total] [expr {[dict get $counts total] - [dict get $counts fill] - [dict get $counts tap]}] \
  [dict get $counts macro] [dict get $counts fill] [dict get $counts tap]]
report_design_area

# ============================================================================
# Outputs
# ============================================================================
# The database and DEF go out before extraction, which drops the router's
# patches
write_stage
write_verilog $::env(STAGE_NETLIST)

# ============================================================================
# Final timing
# ============================================================================
extract_parasitics -ext_model_file $extraction_rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
foreach scene $timing_scenes {
  read_spef -corner $scene $spef
}
read_constraints
report_stage_timing 6_final
report_stage_clocks 6_final
report_stage_targets 6_final $::env(SETUP_RESERVE)
