# ----------------------------------------------------------------------------
# check_reserve.tcl : setup reserve and hold of one stage's database
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/check_common.tcl

# ============================================================================
# Targets
# ============================================================================
# The block gives the stage's setup reserve at the slow corner (ps). Hold
# must be met at the slow and fast corners from the clock tree on. From the
# clock tree on both modes are timed, each in its own scenes (slow, fast,
# shift_slow, shift_fast), and each item names its mode.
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
if {$check_hold} {
  if {![info exists ::env(SHIFT_SDC)] || ![file exists $::env(SHIFT_SDC)]} {
    error "check_reserve: SHIFT_SDC, the scan shift constraints, is not set or missing"
  }
  set timing_modes {func shift}
  set checked_modes {func shift}
} else {
  set checked_modes {func}
}
set ::clock_tree_built $check_hold
source [file join $script_dir .. flow setup.tcl]
set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer

# The scenes of each mode, as the set-up defines them
proc mode_scene {mode corner} {
  global timing_scenes
  set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  if {[lsearch -exact $timing_scenes $scene] < 0} {
    error "check_reserve: the set-up defines no scene $scene for the $mode mode (scenes: $timing_scenes)"
  }
  return $scene
}

apply_case
set parasitics [stage_parasitics $stage]
info_line database "[file tail $::env(CHECK_DB)], [file tail $::env(DESIGN_SDC)][expr {$check_hold ? " and [file tail $::env(SHIFT_SDC)]" : ""}], $parasitics"

# ============================================================================
# Setup and hold
# ============================================================================
foreach mode $checked_modes {
  set scene [mode_scene $mode slow]
  set setup_wns [worst_slack -max -scene $scene]
  set setup_tns [total_negative_slack -max -scene $scene]
  item setup_reserve_${stage}_$mode [expr {$setup_wns >= $setup_reserve}] \
    [format "SS setup WNS %+.1f ps (TNS %.1f ps), %s mode, against a reserve of %+d ps" \
      $setup_wns $setup_tns $mode $setup_reserve]
}

if {$check_hold} {
  foreach mode $checked_modes {
    foreach corner {slow fast} {
      set scene [mode_scene $mode $corner]
      set hold_wns [worst_slack -min -scene $scene]
      set hold_tns [total_negative_slack -min -scene $scene]
      item hold_${stage}_${mode}_$corner [expr {$hold_wns >= 0.0}] \
        [format "%s hold WNS %+.1f ps (TNS %.1f ps), %s mode, met at 0 or more" \
          [dict get {slow SS fast FF} $corner] $hold_wns $hold_tns $mode]
    }
  }
}

verdict check_reserve
