# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing with timing repair
# ----------------------------------------------------------------------------

set timing_corners {slow fast typical}
set timing_modes   {func shift}
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer
set_wire_rc -clock -layer M5

set step $::env(ROUTE_STEP)
if {[lsearch -exact {global detailed} $step] < 0} {
  error "route: unknown step $step"
}

# ============================================================================
# Settings
# ============================================================================
# Track adjustment, margins and near miss come from the block's set-up
set extraction_rules $platform_dir/rcx_patterns.rules

# A stage that misses its gate keeps its database under another name, for
# a look, and stops
proc stop_stage {message} {
  set output $::env(STAGE_OUTPUT)
  write_db [file rootname $output].failed.odb
  error $message
}

# ============================================================================
# Global route and repair
# ============================================================================
if {$step eq "global"} {
  # A test case may disturb the design or the settings here to show that
  # a check fails.
  if {[info exists ::env(CASE_SCRIPT)]} {
    source $::env(CASE_SCRIPT)
  }

  check_m7_blockages
  set_global_routing_layer_adjustment $tech_min_signal_layer-$tech_max_signal_layer $route_adjustment

  tee -variable log [list global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose]
  set overflow [route_overflow $log]
  puts "route: first global route, overflow $overflow"

  estimate_parasitics -global_routing
  read_constraints
  report_stage_timing 5_1_grt_unrepaired

  # Repairs are routed incrementally, and the overflow is read again
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $route_hold_margin

  detailed_placement
  check_placement -verbose
  tee -variable log [list global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion.rpt -verbose]

  estimate_parasitics -global_routing
  check_supplies
  report_stage_timing 5_1_grt
  report_stage_clocks 5_1_grt
  report_design_area

  # Detailed routing starts only from routes without overflow and timing
  # within a near miss
  set overflow [route_overflow $log]
  set setup [worst_slack -max -scene slow]
  set hold [worst_hold]
  puts [format "route: global route overflow %d, slow setup WNS %+.1f ps, hold WNS %+.1f ps" $overflow $setup $hold]
  if {$overflow > 0} {
    stop_stage "route: the global route overflows by $overflow tracks"
  }
  if {$setup < $route_near_miss || $hold < $route_near_miss} {
    stop_stage "route: timing misses by more than [expr {-$route_near_miss}] ps after global routing"
  }
  write_stage
}

# ============================================================================
# Detailed route
# ============================================================================
if {$step eq "detailed"} {
  if {![info exists ::env(SETUP_RESERVE)] || ![string is integer -strict $::env(SETUP_RESERVE)]} {
    error "route: SETUP_RESERVE, the block's setup reserve after routing in whole ps, is not set"
  }

  # A test case may disturb the block here, before the router runs, or
  # leave a proc case_routed that disturbs the routed block, to show that
  # a check fails. The router drops wires of nets without pins, so those
  # are drawn after it.
  if {[info exists ::env(CASE_SCRIPT)]} {
    source $::env(CASE_SCRIPT)
  }

  tee -variable log [list detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1]
  set violations [route_violations $log]
  puts "route: detailed route, $violations violations"

  if {[info exists ::env(CASE_SCRIPT)] && [info procs case_routed] ne ""} {
    case_routed
  }

  check_routed_layers
  set antenna_faults [check_antennas -report_file $report_dir/5_2_route_antennas.rpt]
  puts "antenna: $antenna_faults nets over the technology's antenna rules"
  report_wire_length -summary -detailed_route

  if {$violations > 0} {
    stop_stage "route: $violations routing violations left"
  }

  # The database and DEF go out before extraction, which drops the
  # router's patches
  write_stage

  extract_parasitics -ext_model_file $extraction_rules
  set spef [file rootname $::env(STAGE_OUTPUT)].spef
  write_spef $spef
  foreach scene $timing_scenes {
    read_spef -corner $scene $spef
  }
  read_constraints
  report_stage_timing 5_2_route
  report_stage_clocks 5_2_route
  report_stage_targets 5_2_route $::env(SETUP_RESERVE)
}
