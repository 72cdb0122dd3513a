# ----------------------------------------------------------------------------
# check_cells.tcl : cells of a database against the approved lists
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/check_common.tcl
source $::env(TECH_DIR)/cells.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
apply_case

# ============================================================================
# Approved lists
# ============================================================================
set list_names {logic clock clock_gate hold tie tap fill scan slvt_swap}
set lists [dict create]
foreach name $list_names {
  if {![info exists tech_${name}_cells]} {
    error "check_cells: the technology set-up has no $name list"
  }
  foreach cell [set tech_${name}_cells] {
    dict set lists $name $cell 1
  }
}
if {![info exists tech_macros]} {
  error "check_cells: the technology set-up names no macros"
}

proc on_list {name master} {
  global lists
  return [dict exists $lists $name $master]
}

proc first_few {faults} {
  set counts [dict create]
  foreach fault $faults {
    dict incr counts $fault
  }
  set shown {}
  dict for {fault count} $counts {
    lappend shown [expr {$count > 1 ? "$fault (x$count)" : $fault}]
  }
  return [join [lrange $shown 0 4] {; }]
}

# ============================================================================
# Every master on a list
# ============================================================================
set unapproved {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $tech_macros $master] >= 0} {
    continue
  }
  set found 0
  foreach name $list_names {
    if {[on_list $name $master]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend unapproved $master
  }
}
item approved_cells [expr {[llength $unapproved] == 0}] \
  [expr {[llength $unapproved] ? "[llength $unapproved] instances of cells on no list: [first_few $unapproved]" \
    : "$instances instances, each a macro or a cell of an approved list"}]

# ============================================================================
# Clock trees
# ============================================================================
# The trees are followed from the clock ports through every cell that
# carries the clock, up to the clock pins of flip-flops and macros. A cell
# that takes the clock on its clock pin and drives clock pins again gates
# it. Each cell on the way must come from the clock list, or from the
# clock-gate list where it gates.
proc clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc signal_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Buffers and inverters after a gate are passed on the way to the pins
proc drives_clock_pins {inst} {
  set queue [list $inst]
  for {set steps 0} {$steps < 64 && [llength $queue] > 0} {incr steps} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[clock_pin $load]} {
          return 1
        }
        set next [$load getInst]
        if {[$load isInputSignal] && ![[$next getMaster] isBlock] && [signal_inputs $next] == 1} {
          lappend queue $next
        }
      }
    }
  }
  return 0
}

set tree_nets [dict create]
set tree_faults {}
set gate_faults {}
set tree_cells 0
set sinks 0
set queue {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
    lappend queue $net
  }
}
set clock_ports [llength $queue]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $tree_nets [$net getName]]} {
    continue
  }
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![clock_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[clock_pin $iterm]} {
      if {[[$inst getMaster] isBlock] || ![drives_clock_pins $inst]} {
        incr sinks
        continue
      }
      if {![on_list clock_gate $name]} {
        lappend tree_faults "$name gates a clock"
      }
    } elseif {[on_list clock_gate $name]} {
      lappend gate_faults "[$inst getName] takes the clock on [[$iterm getMTerm] getName]"
    } elseif {![on_list clock $name]} {
      lappend tree_faults "$name on the clock tree"
    }
    incr tree_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
if {$clock_ports == 0} {
  error "check_cells: the database has no clock port"
}
item clock_tree_cells [expr {[llength $tree_faults] == 0}] \
  [expr {[llength $tree_faults] ? "[llength $tree_faults] tree cells off the clock lists: [first_few $tree_faults]" \
    : "$tree_cells cells on the trees of $clock_ports clock ports, all clock or clock-gate cells, $sinks clock pins reached"}]

# Clock gates only on the trees, with the clock on their clock pin
set gates 0
foreach inst [$block getInsts] {
  if {![on_list clock_gate [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  foreach iterm [$inst getITerms] {
    if {[clock_pin $iterm]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $tree_nets [$net getName]]} {
        lappend gate_faults "[$inst getName] is off the clock trees"
      }
    }
  }
}
item clock_gates [expr {[llength $gate_faults] == 0}] \
  [expr {[llength $gate_faults] ? "[llength $gate_faults] faults: [first_few $gate_faults]" \
    : "$gates clock gates, each clocked from a tree"}]

# ============================================================================
# Hold buffers
# ============================================================================
# The timing repair names each delay buffer that it adds for hold holdN
set hold_faults {}
set hold_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  incr hold_cells
  set master [[$inst getMaster] getName]
  if {![on_list hold $master]} {
    lappend hold_faults $master
  }
}
item hold_cells [expr {[llength $hold_faults] == 0}] \
  [expr {[llength $hold_faults] ? "[llength $hold_faults] hold buffers off the hold list: [first_few $hold_faults]" \
    : "$hold_cells hold buffers, all from the hold list"}]

# ============================================================================
# Tie, tap and fill cells
# ============================================================================
# Each physical class of the LEF draws on its own list only, and a tie
# cell drives a signal net that is no clock
set class_lists {CORE_TIEHIGH tie CORE_TIELOW tie CORE_WELLTAP tap CORE_SPACER fill}
set physical_faults {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set class [$master getType]
  set owner ""
  foreach list_name {tie tap fill} {
    if {[on_list $list_name $name]} {
      set owner $list_name
    }
  }
  if {[string match ENDCAP* $class]} {
    lappend physical_faults "$name is an end cap, which no list holds"
  } elseif {[dict exists $class_lists $class]} {
    incr physical
    if {$owner ne [dict get $class_lists $class]} {
      lappend physical_faults "$name ($class) is not on the [dict get $class_lists $class] list"
    }
  } elseif {$owner ne ""} {
    lappend physical_faults "$name on the $owner list is of class $class"
  }
  if {$owner eq "tie"} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend physical_faults "[$inst getName] drives nothing"
      } elseif {[dict exists $tree_nets [$net getName]]} {
        lappend physical_faults "[$inst getName] drives a clock net"
      }
    }
  }
}
item physical_cells [expr {[llength $physical_faults] == 0}] \
  [expr {[llength $physical_faults] ? "[llength $physical_faults] faults: [first_few $physical_faults]" \
    : "$physical tie, tap and fill cells, each of its class and list"}]

verdict check_cells
