# ----------------------------------------------------------------------------
# eco.tcl : timing repair of the routed block, rerouted in place
# ----------------------------------------------------------------------------

set timing_corners {slow fast typical}
set timing_modes   {func shift}
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer
set_wire_rc -clock -layer M5

# ============================================================================
# Settings
# ============================================================================
# Repair margins of the block
source $block_dir/eco.tcl
set extraction_rules $platform_dir/rcx_patterns.rules

# The constraints are read again once the wires are known, as the port
# budgets count from the registers' mean clock arrival
proc read_parasitics {spef} {
  global timing_scenes
  foreach scene $timing_scenes {
    read_spef -corner $scene $spef
  }
  read_constraints
}

# ============================================================================
# Routed timing
# ============================================================================
# Extraction drops the router's patches, so the routed stage's own SPEF is
# read here, and the block is extracted only once its outputs are written.
read_parasitics [file rootname $::env(STAGE_INPUT)].spef
report_stage_timing 5_3_eco_routed

set setup [worst_slack -max -scene slow]
set hold [worst_hold]

# The scan_en tree is held constant by case analysis in both modes, so
# repair sees its slew only with scan_en free. Its routed wires once took
# eight pins to 425 ps against a limit of 320 ps.
unset_case_analysis [get_ports scan_en]
tee -quiet -variable scan_enable_report {report_check_types -violators -max_slew -max_capacitance -max_fanout}
set scan_enable_faults [regexp -all -line {VIOLATED} $scan_enable_report]

# The final extraction has read slews up to 1 ps above this stage's, so
# every pin keeps the block's slew margin in hand
tee -quiet -variable slew_report {report_check_types -max_slew -digits 2}
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $slew_report -> slew_pin slew_limit slew slew_slack]} {
  error "eco: the slew report holds no pin"
}
read_constraints

# A test case may disturb the routed block or the repair settings here to
# show that a check fails.
if {[info exists ::env(CASE_SCRIPT)]} {
  source $::env(CASE_SCRIPT)
}

foreach name {setup_margin hold_margin slew_margin} {
  if {![info exists $name]} {
    error "eco: the block repairs the routed block but sets no $name"
  }
}
set slew_short [expr {$slew_slack < $slew_limit * $slew_margin / 100.0}]

# ============================================================================
# Repair
# ============================================================================
# New and resized cells are placed legally and their nets routed again,
# incrementally, on the routed block.
if {$setup >= $setup_margin && $hold >= $hold_margin && $scan_enable_faults == 0 && !$slew_short} {
  puts [format "eco: nothing to repair, slow setup WNS %+.1f ps, hold WNS %+.1f ps, worst slew %.1f of %.1f ps" \
    $setup $hold $slew $slew_limit]
} else {
  puts [format "eco: repairing slow setup WNS %+.1f ps, hold WNS %+.1f ps, %d design rule faults with scan_en free, worst slew %.1f of %.1f ps at %s" \
    $setup $hold $scan_enable_faults $slew $slew_limit $slew_pin]
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  read_constraints
  repair_timing -setup -setup_margin $setup_margin

  # Only the ends under the margin get delay cells, which keeps the patch
  # and its rerouting small
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only

  detailed_placement
  check_placement -verbose
  tee -variable log [list global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt -verbose]
  set overflow [route_overflow $log]
  if {$overflow > 0} {
    error "eco: the incremental global route overflows by $overflow tracks"
  }

  tee -variable log [list detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1]
  set violations [route_violations $log]
  if {$violations > 0} {
    error "eco: $violations routing violations left"
  }
  puts "eco: rerouted, no violation"
}

# ============================================================================
# Checks and outputs
# ============================================================================
check_supplies
check_routed_layers
set antenna_faults [check_antennas -report_file $report_dir/5_3_eco_antennas.rpt]
puts "antenna: $antenna_faults nets over the technology's antenna rules"

write_stage
write_verilog $::env(STAGE_NETLIST)

extract_parasitics -ext_model_file $extraction_rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
read_parasitics $spef
report_stage_timing 5_3_eco
report_stage_clocks 5_3_eco
report_stage_targets 5_3_eco $setup_margin
