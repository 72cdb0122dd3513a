# ----------------------------------------------------------------------------
# check_common.tcl : item lines, verdict and parasitics for own checks
# ----------------------------------------------------------------------------

set check_failures 0

proc item {name passed detail} {
  global check_failures
  if {!$passed} {
    incr check_failures
  }
  puts [format "%-4s  %-28s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc info_line {name detail} {
  puts [format "INFO  %-28s  %s" $name $detail]
}

proc verdict {check} {
  global check_failures
  if {$check_failures > 0} {
    puts "$check: $check_failures items failed"
    exit 1
  }
  puts "$check: all items passed"
}

# Parasitics as the stage sees them: placement estimates up to the clock
# tree, global-route estimates after global routing, and OpenRCX's SPEF of
# the DEF once the block is routed
proc stage_parasitics {stage} {
  switch -- $stage {
    place -
    cts {
      estimate_parasitics -placement
      return "placement estimates"
    }
    grt {
      estimate_parasitics -global_routing
      return "global-route estimates"
    }
    route -
    final {
      read_extraction $::env(CHECK_SPEF)
      return "extraction in [file tail $::env(CHECK_SPEF)]"
    }
  }
  error "check: unknown stage $stage"
}

# A driver that the SPEF leaves out must have no load, such as an output
# that nothing reads
proc read_extraction {spef} {
  read_spef $spef
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "check: unparsed annotation report: $text"
  }
  set loaded {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    error "check: [llength $loaded] loaded drivers lack parasitics in $spef: [lrange $loaded 0 4]"
  }
}

# Optional disturbance of the design, for the bad-input cases
proc apply_case {} {
  if {[info exists ::env(CASE_SCRIPT)] && $::env(CASE_SCRIPT) ne ""} {
    puts "check: case $::env(CASE_SCRIPT)"
    uplevel #0 [list source $::env(CASE_SCRIPT)]
  }
}
