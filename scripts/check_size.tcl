# ----------------------------------------------------------------------------
# check_size.tcl : utilization and instance count of a database
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/check_common.tcl
source $::env(TECH_DIR)/cells.tcl
source $::env(BLOCK_DIR)/setup.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set stage $::env(CHECK_STAGE)
apply_case

# ============================================================================
# Targets
# ============================================================================
# The block gives its planned count of placed instances with a tolerance,
# and its starting utilization in its set-up
foreach name {PLANNED_INSTANCES PLANNED_INSTANCE_TOLERANCE} {
  if {![info exists ::env($name)] || ![string is integer -strict $::env($name)]} {
    error "check_size: the block sets no $name, of its planned count of placed instances"
  }
}
set planned_instances  $::env(PLANNED_INSTANCES)
set instance_tolerance $::env(PLANNED_INSTANCE_TOLERANCE)

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ============================================================================
# Count and area
# ============================================================================
# Taps, end caps and fill are left out of both
set counts [dict create counted 0 macro 0 tap 0 end_cap 0 fill 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set class [$master getType]
  if {[$master isBlock]} {
    dict incr counts macro
    dict incr counts counted
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[lsearch -exact $tech_tap_cells $name] >= 0 || $class eq "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {[string match ENDCAP* $class]} {
    dict incr counts end_cap
  } elseif {[lsearch -exact $tech_fill_cells $name] >= 0 || $class eq "CORE_SPACER"} {
    dict incr counts fill
  } else {
    dict incr counts counted
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counted [dict get $counts counted]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set left_out [format "%d taps, %d end caps and %d fill cells left out" \
  [dict get $counts tap] [dict get $counts end_cap] [dict get $counts fill]]

# ============================================================================
# Items
# ============================================================================
# The floorplan keeps the cell area it was sized for, after the scan swap
if {$stage eq "place"} {
  set sized_area [odb::dbDoubleProperty_find $block floorplan_cell_area]
  set sized_target [odb::dbDoubleProperty_find $block target_utilization]
  if {$sized_area eq "NULL" || $sized_target eq "NULL"} {
    item starting_utilization 0 "the database holds no floorplan sizing"
  } else {
    set start [expr {100.0 * ([$sized_area getValue] + $macro_area) / $core_area}]
    set target [expr {100.0 * [$sized_target getValue]}]
    item starting_utilization \
      [expr {abs($target - $utilization_target) < 0.01 && abs($start - $utilization_target) <= $utilization_tolerance}] \
      [format "%.2f %% (cells after the scan swap and macros over the core), target %.0f +- %.1f %%" \
        $start $utilization_target $utilization_tolerance]
  }
  info_line placed_utilization [format "%.2f %% (%.0f um2 of cells and %.0f um2 of macros over %.0f um2 of core)" \
    $utilization $cell_area $macro_area $core_area]
  item placed_instances [expr {abs($counted - $planned_instances) <= $instance_tolerance}] \
    [format "%d (%d macros), %+d against the planned %d +- %d, %s" $counted [dict get $counts macro] \
      [expr {$counted - $planned_instances}] $planned_instances $instance_tolerance $left_out]
} elseif {$stage eq "final"} {
  info_line final_utilization [format "%.2f %% (%.0f um2 of cells and %.0f um2 of macros over %.0f um2 of core)" \
    $utilization $cell_area $macro_area $core_area]
  info_line final_instances [format "%d (%d macros), %+d against the planned %d placed, %s" \
    $counted [dict get $counts macro] [expr {$counted - $planned_instances}] $planned_instances $left_out]
} else {
  error "check_size: unknown stage $stage"
}

verdict check_size
