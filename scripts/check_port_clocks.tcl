# ----------------------------------------------------------------------------
# check_port_clocks.tcl : clock arrival at the port registers per corner
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/check_common.tcl

# ============================================================================
# Targets
# ============================================================================
# Port budgets count from the mean clock arrival at the registers, so the
# registers on port paths must sit near that mean at every corner. The
# block bounds the distance by a share of the period and by a time (ps),
# and the smaller bound is taken here. The ports are those of the block's
# port_clock_patterns.
foreach name {PORT_CLOCK_SHARE PORT_CLOCK_LIMIT_PS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "check_port_clocks: $name, the block's bound on the port registers' clock arrival, is not set"
  }
}
set period_share    $::env(PORT_CLOCK_SHARE)
set deviation_limit $::env(PORT_CLOCK_LIMIT_PS)
set corners         {slow fast typical}

# ============================================================================
# Design and parasitics
# ============================================================================
set stage $::env(CHECK_STAGE)
if {[lsearch -exact {cts grt route final} $stage] < 0} {
  error "check_port_clocks: no clock tree in stage $stage"
}
set ::env(STAGE_INPUT) $::env(CHECK_DB)
set timing_corners $corners
set ::clock_tree_built 1
source [file join $script_dir .. flow setup.tcl]
set port_patterns $port_clock_patterns
set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer

apply_case
set parasitics [stage_parasitics $stage]
info_line database "[file tail $::env(CHECK_DB)], [file tail $::env(DESIGN_SDC)], $parasitics"

# ============================================================================
# Port registers
# ============================================================================
# Registers that a port reaches without another register between are the
# first ones after each input and the last ones before each output. Clock
# gates that an input enables are counted apart.
proc is_macro {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst getMaster] isBlock]
}

proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

set port_pins [dict create]
set gates 0
foreach pattern $port_patterns {
  set inputs {}
  foreach port [all_inputs] {
    if {[string match $pattern [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[string match $pattern [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "check_port_clocks: no input or no output port matches $pattern"
  }

  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [clock_pin_of $pin]
    if {$clock_pin eq ""} {
      incr gates
      continue
    }
    lappend found $clock_pin
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    error "check_port_clocks: the ports $pattern reach no register"
  }
  foreach pin $found {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "check_port_clocks: [get_full_name $pin] has [llength $clocks] clocks"
    }
    dict set port_pins [get_name [lindex $clocks 0]] [get_full_name $pin] $pin
  }
}
info_line clock_gates "$gates clock-gate enables reached from the ports, not counted as registers"

# ============================================================================
# Arrival by corner
# ============================================================================
# Late arrival of the rising clock edge at a pin, in the given corner
proc late_arrival {pin clock corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
      return $late
    }
  }
  error "check_port_clocks: no rising $clock arrival read at [get_full_name $pin] in $corner: $text"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

dict for {clock pins} $port_pins {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min($period_share * $period, $deviation_limit)}]
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro $pin]} {
      lappend registers $pin
    }
  }
  foreach corner $corners {
    set all [lmap pin $registers {late_arrival $pin $clock $corner}]
    set clock_mean [mean $all]
    set port [lsort -real [lmap pin [dict values $pins] {late_arrival $pin $clock $corner}]]
    set deviation [expr {max([lindex $port end] - $clock_mean, $clock_mean - [lindex $port 0])}]
    info_line "${clock}_$corner" [format "%d port registers at %.1f to %.1f ps (mean %.1f, skew %.1f), %d registers at %.1f ps on average" \
      [llength $port] [lindex $port 0] [lindex $port end] [mean $port] \
      [expr {[lindex $port end] - [lindex $port 0]}] [llength $all] $clock_mean]
    item "port_clock_${clock}_$corner" [expr {$deviation <= $limit}] \
      [format "port registers within %.1f ps of the mean arrival, limit %.1f ps" $deviation $limit]
  }
}

verdict check_port_clocks
