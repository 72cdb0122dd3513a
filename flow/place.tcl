# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitch, repair and legalization
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

# Clock nets start on M4, as in the platform
set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer

set step $::env(PLACE_STEP)
if {[lsearch -exact {gp_skip_io scan gp resize dp congestion} $step] < 0} {
  error "place: unknown step $step"
}

# ============================================================================
# First global placement, for the chain order only
# ============================================================================
if {$step eq "gp_skip_io"} {
  global_placement -skip_io -density $place_density
}

# ============================================================================
# Scan chains
# ============================================================================
if {$step eq "scan"} {
  stitch_scan_chains [llength [get_ports scan_in*]] $::env(SCAN_CHAIN_FILE)
  check_constraints
}

# ============================================================================
# Global placement on timing and routes
# ============================================================================
if {$step eq "gp"} {
  if {![info exists place_routability_target]} {
    set place_routability_target 1.0
  }
  global_placement -skip_initial_place -timing_driven -routability_driven \
    -density $place_density -routability_target_rc_metric $place_routability_target
  check_macros
  check_supplies 0
}

# ============================================================================
# Port buffers, design rules and setup repair
# ============================================================================
if {$step eq "resize"} {
  estimate_parasitics -placement
  buffer_ports

  # A buffer at each macro's pins on the nets that the block names, ahead
  # of repair_design. Each entry gives the macro pin, the buffer cell and
  # the name of the new buffer (with _buffer) and net.
  set pin_buffers 0
  foreach {pin_name buffer_cell buffer_name} $place_pin_buffers {
    foreach inst [$block getInsts] {
      set pin [$inst findITerm $pin_name]
      if {![[$inst getMaster] isBlock] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      set net [$pin getNet]
      set loads {}
      set x_sum 0
      set y_sum 0
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [sta::db_to_sta_pin $iterm]
        incr x_sum $x
        incr y_sum $y
      }
      set count [llength $loads]
      set location [list [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
        -buffer_name ${buffer_name}_buffer -net_name $buffer_name
      incr pin_buffers
    }
  }
  puts "place: $pin_buffers macro input nets buffered at their pins"

  # scan_en is held by case analysis in this mode, which repair would take
  # as a constant, but its tree must meet slew and load limits for shift
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  repair_timing -setup -setup_margin $place_setup_reserve
  report_design_area
}

# ============================================================================
# Legal placement and placed timing
# ============================================================================
if {$step eq "dp"} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  check_macros
  check_supplies

  estimate_parasitics -placement
  report_checks -path_delay max -path_group $main_clock -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/3_place_paths.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end > $report_dir/3_place_endpoints.rpt
  report_worst_slack -max
  report_tns
  report_design_area
  write_verilog $::env(STAGE_NETLIST)
}

# ============================================================================
# Global route of the placed block, to judge congestion only
# ============================================================================
if {$step eq "congestion"} {
  global_route -congestion_report_file $report_dir/3_congestion.rpt -allow_congestion -verbose
} else {
  write_stage
}
