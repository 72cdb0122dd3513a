# ----------------------------------------------------------------------------
# eco_blocked_pins.tcl : M2 and M3 blocked around the pin worst in hold
# ----------------------------------------------------------------------------

# A hold margin 1 ps over the worst hold makes the stage repair
set hold_margin [expr {$hold + 1.0}]

# The repair puts a delay cell before the worst hold end. The blockage
# covers that pin and 20 nm around it, so the new net's wire crosses the
# blockage outside the pin's own shapes, where the router counts it.
set case_path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set case_pin [get_full_name [get_property $case_path endpoint]]
set case_box [[$block findITerm $case_pin] getBBox]
set case_ring [ord::microns_to_dbu 0.02]
puts [format "case: M2 and M3 blocked around %s, %+.1f ps of hold" $case_pin [get_property $case_path slack]]
foreach case_layer {M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $case_layer] \
    [expr {[$case_box xMin] - $case_ring}] [expr {[$case_box yMin] - $case_ring}] \
    [expr {[$case_box xMax] + $case_ring}] [expr {[$case_box yMax] + $case_ring}]
}
