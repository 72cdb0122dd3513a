# ----------------------------------------------------------------------------
# check_reserve.tcl : setup reserve and hold of one stage's database
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/check_common.tcl

# ============================================================================
# Targets
# ============================================================================
# The block gives the stage's setup reserve at the slow corner (ps). Hold
# must be met at the slow and fast corners from the clock tree on.
set stage $::env(CHECK_STAGE)
if {[lsearch -exact {place cts route final} $stage] < 0} {
  error "check_reserve: unknown stage $stage"
}
if {![info exists ::env(SETUP_RESERVE)] || ![string is integer -strict $::env(SETUP_RESERVE)]} {
  error "check_reserve: SETUP_RESERVE, the block's setup reserve of stage $stage in whole ps, is not set"
}
set setup_reserve $::env(SETUP_RESERVE)
set check_hold [expr {$stage ne "place"}]

# ============================================================================
# Design and parasitics
# ============================================================================
set ::env(STAGE_INPUT) $::env(CHECK_DB)
set timing_corners {slow fast}
set ::clock_tree_built $check_hold
source [file join $script_dir .. flow setup.tcl]
set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer

apply_case
set parasitics [stage_parasitics $stage]
info_line database "[file tail $::env(CHECK_DB)], [file tail $::env(DESIGN_SDC)], $parasitics"

# ============================================================================
# Setup and hold
# ============================================================================
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
item setup_reserve_$stage [expr {$setup_wns >= $setup_reserve}] \
  [format "SS setup WNS %+.1f ps (TNS %.1f ps) against a reserve of %+d ps" $setup_wns $setup_tns $setup_reserve]

if {$check_hold} {
  foreach corner {slow fast} {
    set hold_wns [worst_slack -min -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    item hold_${stage}_$corner [expr {$hold_wns >= 0.0}] \
      [format "%s hold WNS %+.1f ps (TNS %.1f ps), met at 0 or more" \
        [dict get {slow SS fast FF} $corner] $hold_wns $hold_tns]
  }
}

verdict check_reserve
