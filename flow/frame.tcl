# ----------------------------------------------------------------------------
# frame.tcl : floorplan stage around the block's own floorplan
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

# ============================================================================
# Outline, macros, taps and pins
# ============================================================================
source $block_dir/floorplan.tcl

# ============================================================================
# Scan flops
# ============================================================================
swap_scan_flops

# ============================================================================
# Supply grid
# ============================================================================
source $tech_dir/m7_bands.tcl
source $block_dir/pdn.tcl

# ============================================================================
# M7 bands
# ============================================================================
# A third of the M7 tracks stay free for buses that cross the block.
set die [$block getDieArea]
set m7 [$tech findLayer M7]
foreach band [m7_bands 0 [ord::dbu_to_microns [$die xMax]]] {
  lassign $band band_x0 band_x1
  odb::dbObstruction_create $block $m7 \
    [ord::microns_to_dbu $band_x0] 0 [ord::microns_to_dbu $band_x1] [$die yMax]
}

# ============================================================================
# Checks
# ============================================================================
# A test case may disturb the floorplan here to show that a check fails.
if {[info exists ::env(CASE_SCRIPT)]} {
  source $::env(CASE_SCRIPT)
}

check_macros
check_supplies
check_constraints
report_design_area
write_stage
