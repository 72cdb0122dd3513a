# ----------------------------------------------------------------------------
# check_reset_paths.tcl : reset ports reach only the synchronizers
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/check_common.tcl

# ============================================================================
# Design and constraints
# ============================================================================
set netlist $::env(DESIGN_NETLIST)
if {![file readable $netlist]} {
  error "check_reset_paths: netlist $netlist not found"
}
source [file join $script_dir .. flow setup.tcl]
info_line design "[file tail $netlist], [file tail $::env(DESIGN_SDC)], slow corner"

# Reset ports and synchronizers come from the block's set-up
set path_limit 100000
set synchronizer_pattern "^([join $reset_synchronizers |])\[./\]"

# ============================================================================
# Register pins from Liberty
# ============================================================================
set set_clear_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set set_clear_pins [get_full_name $pin] 1
}
set flop_data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set flop_data_pins [get_full_name $pin] 1
}

# Pin names and pins at which the paths from a port end, worst path to each
proc path_ends {port} {
  global path_limit
  set ends [find_timing_paths -from $port -path_delay max -unconstrained \
    -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $ends] >= $path_limit} {
    error "check_reset_paths: $path_limit or more path ends from [get_full_name $port]"
  }
  set pins [dict create]
  foreach end $ends {
    set pin [get_property $end endpoint]
    dict set pins [get_full_name $pin] $pin
  }
  return $pins
}

# A path also ends at a gate input whose arcs case analysis disables, such
# as the test bypass with test_mode at 0. Such a stop is accepted only when
# the timer reports every arc from the pin as disabled by a constant, and
# one disabled by a constraint counts as an endpoint.
proc held_by_constant {pin} {
  tee -quiet -variable text [list report_edges -from $pin]
  set arcs 0
  set held 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Condition: *" $line] || [regexp {^[\^v] -> [\^v] } $line]} {
      continue
    } elseif {[regexp {^\S+ -> \S+ \S} $line]} {
      incr arcs
    } elseif {$line eq "Disabled by constant"} {
      incr held
    } elseif {![string match "Disabled by *" $line]} {
      error "check_reset_paths: unparsed line in the arcs of [get_full_name $pin]: $line"
    }
  }
  return [expr {$arcs > 0 && $held == $arcs}]
}

# ============================================================================
# Paths from the reset ports
# ============================================================================
# The timer leaves out the arcs from a flop's set and clear pins to its
# output unless told to, so each port is traced without and with them. A
# data pin found only with them is reached through a flop's assertion.
info_line rule "a reset port may reach (a) set and clear pins of flops in [join $reset_synchronizers { or }]"
info_line rule "and (b) data pins of flops there, reached only through a set or clear arc"
info_line rule "(the next synchronizer stage and the first retime flop); any other endpoint fails"

set beyond [dict create]
set endpoints [dict create]
foreach port_name $reset_ports {
  set port [get_ports -quiet $port_name]
  if {[llength $port] != 1} {
    error "check_reset_paths: the netlist has no port $port_name"
  }

  set sta_preset_clear_arcs_enabled 0
  set direct [path_ends $port]
  set sta_preset_clear_arcs_enabled 1
  set reached [path_ends $port]
  if {[dict size $reached] == 0} {
    error "check_reset_paths: no path from $port_name, so the trace is broken"
  }

  set counts [dict create set_clear 0 behind 0 held 0 beyond 0]
  dict for {name pin} $reached {
    if {[get_property $pin is_port]} {
      set kind "output port"
      set rule beyond
    } else {
      set inst [get_cells -of_objects $pin]
      set kind [get_property $inst ref_name]
      set in_block [regexp $synchronizer_pattern [get_full_name $inst]]
      if {[dict exists $set_clear_pins $name]} {
        set rule [expr {$in_block ? "set_clear" : "beyond"}]
      } elseif {[dict exists $flop_data_pins $name]} {
        set rule [expr {$in_block && ![dict exists $direct $name] ? "behind" : "beyond"}]
      } elseif {![get_property $inst is_sequential] && ![get_property $inst is_clock_gate] \
          && ![get_property $inst is_macro] && [held_by_constant $pin]} {
        set rule held
      } else {
        set rule beyond
      }
    }
    dict incr counts $rule
    if {$rule eq "held"} {
      info_line held_by_case "$name ($kind, from $port_name)"
      continue
    }
    dict set endpoints $name 1
    if {$rule eq "behind"} {
      info_line behind "$name ($kind, from $port_name)"
    } elseif {$rule eq "beyond"} {
      dict lappend beyond $name "$kind, from $port_name"
    }
  }

  if {[dict get $counts set_clear] == 0} {
    error "check_reset_paths: $port_name reaches no set or clear pin in the reset blocks"
  }
  if {[dict size $reached] == [dict size $direct]} {
    error "check_reset_paths: $port_name reaches nothing through a set or clear arc, so those arcs were not traced"
  }
  info_line $port_name [format "%d endpoints: %d set or clear (a), %d behind a synchronizer (b), %d beyond" \
    [expr {[dict size $reached] - [dict get $counts held]}] \
    [dict get $counts set_clear] [dict get $counts behind] [dict get $counts beyond]]
}

# ============================================================================
# Verdict
# ============================================================================
item reset_endpoints [expr {[dict size $beyond] == 0}] \
  "[dict size $beyond] of [dict size $endpoints] endpoints lie beyond the synchronizers"
foreach name [lrange [lsort [dict keys $beyond]] 0 19] {
  info_line beyond "$name ([join [dict get $beyond $name] {; }])"
}

verdict check_reset_paths
