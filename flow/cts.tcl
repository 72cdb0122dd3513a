# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock branch and timing repair
# ----------------------------------------------------------------------------

set timing_corners {slow fast typical}
set timing_modes   {func shift}
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer

# The platform prices clock wire at 51 ohm/um, where the tree's M5 has 19
set_wire_rc -clock -layer M5

# ============================================================================
# Settings
# ============================================================================
# Reserve, margins, skew and the macro clock branch of the block
source $block_dir/clock.tcl

# A test case may disturb the design or the settings here to show that a
# check fails.
if {[info exists ::env(CASE_SCRIPT)]} {
  source $::env(CASE_SCRIPT)
}

# ============================================================================
# Macro clock pins off the tree
# ============================================================================
# Where the block plans an early branch, the macros' clock pins are taken
# off that clock here and hang on the branch after the tree is built.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro clock pin either sits on the clock's net, or behind a clock gate
# of its own that drives nothing but macro clock pins. Such a gate comes off
# the clock with its pins and is sized to drive them.
proc macro_gate_pins {iterm} {
  set inst [$iterm getInst]
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} {
        continue
      }
      if {![[[$load getInst] getMaster] isBlock]} {
        return {}
      }
      lappend pins $load
    }
  }
  return $pins
}

set macro_branch [info exists macro_branch_clock]
if {$macro_branch} {
  foreach name {macro_clock_advance macro_clock_tolerance macro_clock_exceptions macro_clock_cell macro_tap_cell
                macro_branch_delay macro_branch_wire_delay macro_branch_passes macro_branch_reach macro_group_reach
                macro_lone_offset macro_gate_offset macro_trim_taps macro_trim_cell macro_trim_limit macro_trim_range
                macro_trim_passes} {
    if {![info exists $name]} {
      error "clock: the block plans a macro clock branch but sets no $name"
    }
  }

  set branch_clock_net [[$block findBTerm $macro_branch_clock] getNet]
  set macro_clock_pins {}
  set macro_gates {}
  foreach iterm [$branch_clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins $iterm
      set branch_sink($iterm) $iterm
      continue
    }
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isCore]} {
      continue
    }
    set gated_pins [macro_gate_pins $iterm]
    if {[llength $gated_pins] == 0} {
      continue
    }
    lappend macro_gates [$iterm getInst]
    foreach pin $gated_pins {
      lappend macro_clock_pins $pin
      set branch_sink($pin) $iterm
    }
  }
  set branch_inputs [lsort -unique [lmap pin $macro_clock_pins {set branch_sink($pin)}]]
  foreach iterm $branch_inputs {
    $iterm disconnect
  }
  if {[llength $macro_gates] > 0 && [info exists macro_gate_cell]} {
    set gate_master [[ord::get_db] findMaster $macro_gate_cell]
    foreach gate $macro_gates {
      $gate swapMaster $gate_master
    }
  }

  # The placer leaves a gate near its enable logic, up to 35 um from its
  # pin, and the gates' wires then spread a group's pins over 25 ps. Each
  # gate goes off its own macro's pin edge instead, outside the halo.
  foreach pin $macro_clock_pins {
    set gate [$branch_sink($pin) getInst]
    if {[[$gate getMaster] isBlock]} {
      continue
    }
    lassign [iterm_center $pin] x y
    set macro_box [[$pin getInst] getBBox]
    set gate_width [[$gate getMaster] getWidth]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMax] + $macro_gate_offset}]
    } else {
      set x [expr {[$macro_box xMin] - $macro_gate_offset - $gate_width}]
    }
    $gate setLocation $x [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
  }
  puts "clock: [llength $macro_clock_pins] macro clock pins, [llength $macro_gates] of them behind their own gates, taken off $macro_branch_clock"

  # Pins of a pair of macros face one channel and form one group
  set macro_groups {}
  foreach iterm $macro_clock_pins {
    lassign [iterm_center $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $macro_groups]} {incr index} {
      lassign [iterm_center [lindex $macro_groups $index 0]] group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) <= $macro_group_reach} {
        lset macro_groups $index [concat [lindex $macro_groups $index] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend macro_groups [list $iterm]
    }
  }
}

# ============================================================================
# Clock trees
# ============================================================================
clock_tree_synthesis -buf_list $tech_clock_cells -max_skew $max_skew

# ============================================================================
# Root buffers
# ============================================================================
# The tree builder may leave a tree's first buffer between its port and
# its registers, where the port drives the wire to it, or may hang several
# buffers on the port. Each port gets one root buffer on the core's
# nearest row beside it instead, the tree's own first buffer where there is
# one, so that the port's wire stays short in every run. Macro branch taps
# that later choose the port's net are placed beside it as well.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach clock $design_clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock: no port $clock with a net"
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[lindex $loads 0] getInst]
  } else {
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer_cell] clock_root_$clock]
    set root_net [odb::dbNet_create $block clock_root_${clock}_net]
    $root_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
  }
  set clock_root($clock) $root
  set port_box [$bterm getBBox]
  set master [$root getMaster]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts [format "clock: %s port drove %d cells, root buffer %s (%s) beside it at (%.3f, %.3f) um" \
    $clock [llength $loads] [$root getName] [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
global_connect

# The port budgets follow the tree from here, counted from the registers'
# mean arrival, which the constraints take from the timer as they are read
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# ============================================================================
# Macro clock branch
# ============================================================================
# Nets of a clock's tree that carry the clock in its own sense, from the
# port down through buffers and inverters but not through the clock gates
# or into the macro branches
proc tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match macro_clock_* [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# Driver of a tree net: its place and the slow clock arrival at its output
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      return [list $x $y $arrival]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin] 0.0]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}

# Tree net for a branch at x y, arriving close to the aim once the wire to
# the pins is added, the nearer the better
proc branch_source {x y aim} {
  global candidates macro_branch_reach macro_branch_wire_delay macro_branch_clock
  set best {}
  foreach candidate $candidates {
    lassign $candidate net driver_x driver_y arrival
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $macro_branch_reach} {
      continue
    }
    set length [ord::dbu_to_microns $distance]
    set cost [expr {abs($arrival + $macro_branch_wire_delay * $length - $aim) + 0.1 * $length}]
    if {[llength $best] == 0 || $cost < [lindex $best 1]} {
      set best [list $candidate $cost]
    }
  }
  if {[llength $best] == 0} {
    error "clock: no $macro_branch_clock tree net within reach of the macro clock pins at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  return [lindex $best 0]
}

# A small tap buffer at the tree net's driver keeps the tree's load short,
# so that several branches may share a net, and drives the long wire to a
# buffer at the pins. That buffer drives the macro clock pins, or their
# gates, over a few microns of wire.
proc hang_branch {tap x y aim} {
  global block macro_repeater_cell macro_feed_span feed_repeaters
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [branch_source $x $y $aim] net driver_x driver_y
  $input connect $net
  $tap setLocation $driver_x $driver_y
  $tap setPlacementStatus PLACED

  # A long wire from the tap gets repeaters, evenly spaced on the way to
  # the pins. Those of an earlier source go first.
  set output [$tap findITerm Y]
  set name [$tap getName]
  if {[info exists feed_repeaters($name)] && [llength $feed_repeaters($name)] > 0} {
    set last [lindex $feed_repeaters($name) end]
    set far_net [[$last findITerm Y] getNet]
    foreach repeater $feed_repeaters($name) {
      set inner [[$repeater findITerm A] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $inner
    }
    $output connect $far_net
  }
  set feed_repeaters($name) {}
  if {![info exists macro_feed_span]} {
    return
  }
  set far_net [$output getNet]
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  set count [expr {$distance / $macro_feed_span}]
  if {$count == 0} {
    return
  }
  $output disconnect
  set previous $output
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $macro_repeater_cell] ${name}_repeater_$index]
    $repeater setLocation [expr {int($driver_x + $fraction * ($x - $driver_x))}] [expr {int($driver_y + $fraction * ($y - $driver_y))}]
    $repeater setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${name}_feed_$index]
    $inner setSigType CLOCK
    $previous connect $inner
    [$repeater findITerm A] connect $inner
    set previous [$repeater findITerm Y]
    lappend feed_repeaters($name) $repeater
  }
  $previous connect $far_net
}

# Mean slow arrival at the registers of the branch clock, and each tree
# net's place and arrival. The branches' own load moves both, so they are
# measured again on every pass.
proc measure_tree {} {
  global macro_branch_clock branch_clock_net register_arrival candidates
  set register_pins [all_registers -clock $macro_branch_clock -clock_pins]
  set arrival_sum 0.0
  foreach pin $register_pins {
    set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
  }
  set register_arrival [expr {$arrival_sum / [llength $register_pins]}]

  set candidates {}
  foreach net [tree_nets $branch_clock_net] {
    lappend candidates [concat [list $net] [tree_driver $net]]
  }
}

# Error of a branch's earliest and latest pin and of their middle against
# the branch's target
proc branch_errors {branch} {
  global register_arrival
  set target [expr {$register_arrival - [dict get $branch advance]}]
  set arrivals [lsort -real [lmap iterm [dict get $branch group] {pin_arrival $iterm}]]
  set early [expr {[lindex $arrivals 0] - $target}]
  set late [expr {[lindex $arrivals end] - $target}]
  return [list $early $late [expr {($early + $late) / 2}]]
}

proc measure_branches {} {
  global branches
  estimate_parasitics -placement
  measure_tree
  return [lmap branch $branches {branch_errors $branch}]
}

# Trim cells between the branch's wire and its gates, all at the branch's
# end. The wire's last driver goes back onto the gates' net when the
# chain is taken out.
proc set_trims {index count} {
  global block branches macro_trim_cell
  set branch [lindex $branches $index]
  set gate_net [$block findNet macro_clock_$index]
  foreach trim [dict get $branch trims] {
    set inner [[$trim findITerm A] getNet]
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $inner
  }
  if {[llength [dict get $branch trims]] > 0} {
    [dict get $branch driver] connect $gate_net
  }
  set trims {}
  if {$count > 0} {
    set driver {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    dict set branch driver $driver
    $driver disconnect
    set previous $driver
    for {set step 1} {$step <= $count} {incr step} {
      set trim [odb::dbInst_create $block [[ord::get_db] findMaster $macro_trim_cell] macro_clock_trim_${index}_$step]
      $trim setLocation [dict get $branch x] [dict get $branch y]
      $trim setPlacementStatus PLACED
      set inner [odb::dbNet_create $block macro_clock_trim_in_${index}_$step]
      $inner setSigType CLOCK
      $previous connect $inner
      [$trim findITerm A] connect $inner
      set previous [$trim findITerm Y]
      lappend trims $trim
    }
    $previous connect $gate_net
  }
  dict set branch trims $trims
  lset branches $index $branch
}

proc set_tap {index cell} {
  global branches
  set branch [lindex $branches $index]
  [dict get $branch tap] swapMaster [[ord::get_db] findMaster $cell]
  dict set branch tap_cell $cell
  lset branches $index $branch
}

proc branch_within {errors tolerance} {
  lassign $errors early late
  return [expr {abs($early) <= $tolerance && abs($late) <= $tolerance}]
}

if {$macro_branch} {
  measure_tree

  # Each group gets a tap on a tree net that arrives early enough for the
  # branch's buffers and wire. Later passes move the aim of each branch by
  # its measured error.
  set branches {}
  set group_index 0
  foreach group $macro_groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [iterm_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    # A lone macro's buffer stands off its pin edge, outside the halo; a
    # pair's stands in the pin channel between them
    if {[llength $group] <= 2} {
      set macro_box [[[lindex $group 0] getInst] getBBox]
      set center [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
      set x [expr {$x > $center ? $x + $macro_lone_offset : $x - $macro_lone_offset}]
    }

    # Advance and tolerance of the group
    set advance $macro_clock_advance
    set tolerance $macro_clock_tolerance
    foreach {pattern pattern_advance pattern_tolerance} $macro_clock_exceptions {
      foreach iterm $group {
        if {[string match $pattern [[$iterm getInst] getName]]} {
          set advance $pattern_advance
          set tolerance $pattern_tolerance
        }
      }
    }

    # With no buffer at the pins the tap's wire runs straight to them,
    # which suits sinks of a few femtofarads such as clock gates
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $macro_tap_cell] macro_clock_tap_$group_index]
    set branch [odb::dbNet_create $block macro_clock_$group_index]
    $branch setSigType CLOCK
    if {$macro_clock_cell ne ""} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_cell] macro_clock_buffer_$group_index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $branch
      set feed [odb::dbNet_create $block macro_clock_feed_$group_index]
      $feed setSigType CLOCK
      [$tap findITerm Y] connect $feed
      [$buffer findITerm A] connect $feed
    } else {
      [$tap findITerm Y] connect $branch
    }
    foreach iterm $group {
      if {[$branch_sink($iterm) getNet] eq "NULL"} {
        $branch_sink($iterm) connect $branch
      }
    }

    # The tree net is chosen to leave the branch early by half the trims'
    # range, which the trims then take up
    set aim [expr {$register_arrival - $advance - $macro_trim_range / 2.0 - $macro_branch_delay}]
    hang_branch $tap $x $y $aim
    lappend branches [dict create tap $tap group $group x $x y $y aim $aim aims 1 advance $advance \
      tolerance $tolerance tap_cell $macro_tap_cell trims {} driver {}]
    incr group_index
  }
  global_connect

  # The first pass hangs every branch, and each later one that moves a
  # branch counts too. A branch whose new aim picks its own tree net again
  # has no nearer net and stays, which the trim then takes up.
  set passes_used 1
  for {set pass 1} {$pass < $macro_branch_passes} {incr pass} {
    set errors [measure_branches]
    set moved 0
    for {set index 0} {$index < [llength $branches]} {incr index} {
      set error [lindex $errors $index 2]
      if {$error <= 0 && $error >= -$macro_trim_range} {
        continue
      }
      set branch [lindex $branches $index]
      set aim [expr {[dict get $branch aim] - $error - $macro_trim_range / 2.0}]
      set source [lindex [branch_source [dict get $branch x] [dict get $branch y] $aim] 0]
      if {$source eq [[[dict get $branch tap] findITerm A] getNet]} {
        continue
      }
      dict set branch aim $aim
      dict incr branch aims
      lset branches $index $branch
      hang_branch [dict get $branch tap] [dict get $branch x] [dict get $branch y] $aim
      incr moved
    }
    if {$moved == 0} {
      break
    }
    incr passes_used
  }

  # ==========================================================================
  # Branch trim
  # ==========================================================================
  # Each tap size is tried on every branch at once, then one and two trim
  # cells. A branch's delay for any tap and trim count is then predicted
  # from these, on the measured error of its own pins.
  set tap_errors {}
  foreach cell $macro_trim_taps {
    for {set index 0} {$index < [llength $branches]} {incr index} {
      set_tap $index $cell
    }
    lappend tap_errors [lmap errors [measure_branches] {lindex $errors 2}]
  }
  set trim_errors {}
  foreach count {1 2} {
    for {set index 0} {$index < [llength $branches]} {incr index} {
      set_tap $index $macro_tap_cell
      set_trims $index $count
    }
    lappend trim_errors [lmap errors [measure_branches] {lindex $errors 2}]
  }
  set base [lsearch -exact $macro_trim_taps $macro_tap_cell]

  # Choice with the least predicted error, then corrections by the error
  # that the choice left, in up to macro_trim_passes measured passes. A
  # branch is corrected until it lies within half its tolerance, which
  # keeps room for legalization and routing.
  set trim_passes 0
  set errors {}
  for {set index 0} {$index < [llength $branches]} {incr index} {
    set base_error [lindex $tap_errors $base $index]
    set first_step [expr {[lindex $trim_errors 0 $index] - $base_error}]
    set next_step [expr {[lindex $trim_errors 1 $index] - [lindex $trim_errors 0 $index]}]
    set choices {}
    for {set tap 0} {$tap < [llength $macro_trim_taps]} {incr tap} {
      for {set count 0} {$count <= $macro_trim_limit} {incr count} {
        set predicted [lindex $tap_errors $tap $index]
        if {$count > 0} {
          set predicted [expr {$predicted + $first_step + ($count - 1) * $next_step}]
        }
        lappend choices [list [lindex $macro_trim_taps $tap] $count $predicted]
      }
    }
    set branch [lindex $branches $index]
    dict set branch choices $choices
    dict set branch bias 0.0
    lset branches $index $branch
  }
  while {1} {
    set changed 0
    for {set index 0} {$index < [llength $branches]} {incr index} {
      set branch [lindex $branches $index]
      if {[llength $errors] > 0} {
        if {[branch_within [lindex $errors $index] [expr {[dict get $branch tolerance] / 2.0}]]} {
          continue
        }
        dict set branch bias [expr {[lindex $errors $index 2] - [dict get $branch predicted]}]
        lset branches $index $branch
      }
      set best {}
      foreach choice [dict get $branch choices] {
        set left [expr {abs([lindex $choice 2] + [dict get $branch bias])}]
        if {[llength $best] == 0 || $left < [lindex $best 1]} {
          set best [list $choice $left]
        }
      }
      lassign [lindex $best 0] cell count predicted
      dict set branch predicted $predicted
      lset branches $index $branch
      if {$cell ne [dict get $branch tap_cell] || $count != [llength [dict get $branch trims]]} {
        set_tap $index $cell
        set_trims $index $count
        incr changed
      }
    }
    if {$changed == 0 && [llength $errors] > 0} {
      break
    }
    set errors [measure_branches]
    incr trim_passes
    if {$trim_passes >= $macro_trim_passes} {
      break
    }
  }
  global_connect

  # Final error of each branch against its own tolerance, on every pin. The
  # report's table waits for the bands after the repair, unless a branch
  # ends outside and the stage stops here.
  set report_head [list [format "Macro clock branches of %s, slow corner" $macro_branch_clock] \
    [format "Registers' mean arrival %.1f ps, advance %s ps within %s ps, up to %d passes and %d trim passes" \
      $register_arrival $macro_clock_advance $macro_clock_tolerance $macro_branch_passes $macro_trim_passes]]
  foreach {pattern pattern_advance pattern_tolerance} $macro_clock_exceptions {
    lappend report_head [format "Macros %s: advance %s ps within %s ps" $pattern $pattern_advance $pattern_tolerance]
  }
  lappend report_head [format "Trim: tap size and up to %d %s at the branch end" $macro_trim_limit $macro_trim_cell] ""
  set report_columns [format "%-6s  %4s  %-18s  %-14s  %10s  %9s  %-12s  %6s  %-7s  %-20s" \
    branch pins "arrival (ps)" "advance (ps)" "error (ps)" tolerance trim passes result source]
  set report_rows {}
  set macro_arrivals {}
  set outside 0
  for {set index 0} {$index < [llength $branches]} {incr index} {
    set branch [lindex $branches $index]
    lassign [lindex $errors $index] early late
    set error [expr {abs($early) > abs($late) ? $early : $late}]
    set arrivals [lsort -real [lmap iterm [dict get $branch group] {pin_arrival $iterm}]]
    lappend macro_arrivals {*}$arrivals
    set tolerance [dict get $branch tolerance]
    set result [expr {[branch_within [lindex $errors $index] $tolerance] ? "within" : "outside"}]
    if {$result eq "outside"} {
      incr outside
    }
    set source [[[[dict get $branch tap] findITerm A] getNet] getName]
    set span [format "%.1f to %.1f" [lindex $arrivals 0] [lindex $arrivals end]]
    set advance_span [format "%.1f to %.1f" [expr {$register_arrival - [lindex $arrivals end]}] \
      [expr {$register_arrival - [lindex $arrivals 0]}]]
    set trim [format "%s+%d" [regsub {_ASAP7.*} [dict get $branch tap_cell] {}] [llength [dict get $branch trims]]]
    lappend report_rows [format "%6d  %4d  %-18s  %-14s  %+10.1f  %9s  %-12s  %6d  %-7s  %-20s" \
      $index [llength [dict get $branch group]] $span $advance_span $error $tolerance $trim \
      [dict get $branch aims] $result $source]
    puts [format "clock: macro branch %d, %d pins at %s ps, advance %s ps, error %+.1f ps, trim %s, %s the tolerance of %s ps, from %s" \
      $index [llength [dict get $branch group]] $span $advance_span $error $trim $result $tolerance $source]
  }
  set macro_arrivals [lsort -real $macro_arrivals]
  puts [format "clock: %d macro branches, macro clock pins at %.1f to %.1f ps, registers at %.1f ps on average (slow)" \
    [llength $branches] [lindex $macro_arrivals 0] [lindex $macro_arrivals end] $register_arrival]

  if {$outside == 0} {
    set summary "converged after $passes_used passes and $trim_passes trim passes"
  } else {
    set summary [format "did not converge: %d branches outside their tolerance after %d passes and %d trim passes" \
      $outside $passes_used $trim_passes]
  }
  puts "clock: macro branches $summary"
  if {$outside > 0} {
    write_lines $report_dir/4_cts_macro_branches.rpt \
      [concat $report_head [list [string trimright $report_columns]] [lmap row $report_rows {string trimright $row}] \
        [list "" "Result: $summary"]]
    error "clock: $outside macro branches end outside their tolerance, see 4_cts_macro_branches.rpt"
  }
}

# ============================================================================
# Timing repair
# ============================================================================
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_reserve
repair_timing -hold -hold_margin $hold_margin

# ============================================================================
# Legal placement and checks
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
# Distance of each root buffer from its port after legalization
foreach clock $design_clocks {
  set root $clock_root($clock)
  set port_box [[$block findBTerm $clock] getBBox]
  set root_box [$root getBBox]
  set distance [expr {abs(([$root_box xMin] + [$root_box xMax] - [$port_box xMin] - [$port_box xMax]) / 2) \
    + abs(([$root_box yMin] + [$root_box yMax] - [$port_box yMin] - [$port_box yMax]) / 2)}]
  puts [format "clock: %s root buffer %s %.2f um from its port" $clock [$root getName] [ord::dbu_to_microns $distance]]
}
report_stage_timing 4_cts
report_stage_clocks 4_cts
report_stage_targets 4_cts $setup_reserve

# ============================================================================
# Bands of advance of the macro branches
# ============================================================================
# Moving a macro clock pin a ps further ahead takes a from the setup of the
# paths into its macro and from hold out of it, and gives a to setup out of
# it and hold into it. A branch's band is the advance of its pins over which
# every such path keeps the setup reserve at the slow corner and the hold
# margin at the slow and fast corners in both modes. At the fast corner a
# slack moves by the pin's fast advance for each ps of its slow one. Paths
# under set_max_delay are left out, as a bound that ignores the clock
# latency does not move with the advance.
proc pin_worst {key slack} {
  upvar worst worst
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
}

proc mean_arrival {pins property} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin $property}]] / [llength $pins]}]
}

if {$macro_branch} {
  set register_pins [all_registers -clock $macro_branch_clock -clock_pins]
  set slow_mean [mean_arrival $register_pins arrival_max_rise]
  set fast_mean [mean_arrival $register_pins arrival_min_rise]
  set band_checks {slow max}
  foreach scene $timing_scenes {
    if {[regexp {(^|_)(slow|fast)$} $scene]} {
      lappend band_checks $scene min
    }
  }

  set band_rows {}
  set narrowest {}
  set wide {}
  for {set index 0} {$index < [llength $branches]} {incr index} {
    set branch [lindex $branches $index]
    set pin_names [lmap iterm [dict get $branch group] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set macros [lsort -unique [lmap iterm [dict get $branch group] {[$iterm getInst] getName}]]
    array unset worst

    # Worst slack of each pin's paths, by direction and scene
    foreach {scene delay} $band_checks {
      foreach macro $macros {
        set inputs [get_pins -filter "direction == input" $macro/*]
        foreach end [find_timing_paths -to $inputs -path_delay $delay -scenes $scene \
                       -group_path_count [llength $inputs] -endpoint_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          set pin [get_full_name [[$end target_clk_path] pin]]
          if {[lsearch -exact $pin_names $pin] >= 0} {
            pin_worst "into $scene $delay $pin" [get_property $end slack]
          }
        }
      }
      foreach pin $pin_names {
        foreach end [find_timing_paths -from [get_pins $pin] -path_delay $delay -scenes $scene \
                       -group_path_count 100 -endpoint_path_count 1] {
          if {![$end is_path_delay]} {
            pin_worst "out $scene $delay $pin" [get_property $end slack]
          }
        }
      }
    }
    if {[array size worst] == 0} {
      error "clock: no timed path into or out of the macros of branch $index"
    }

    # Bounds of each pin, and the branch's band where all of them hold
    set low -Inf
    set high Inf
    set low_by none
    set high_by none
    foreach pin $pin_names {
      set advance [expr {$slow_mean - [get_property [get_pins $pin] arrival_max_rise]}]
      set fast_advance [expr {$fast_mean - [get_property [get_pins $pin] arrival_min_rise]}]
      set fast_scale [expr {$advance > 0 ? $fast_advance / $advance : 1.0}]
      foreach {scene delay} $band_checks {
        set scale [expr {[string match *fast $scene] ? $fast_scale : 1.0}]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set margin [expr {$delay eq "max" ? $setup_reserve : $hold_margin}]
        foreach direction {into out} {
          set key "$direction $scene $delay $pin"
          if {![info exists worst($key)]} {
            continue
          }
          set room [expr {($worst($key) - $margin) / $scale}]
          if {($direction eq "into") == ($check eq "setup")} {
            if {$advance + $room < $high} {
              set high [expr {$advance + $room}]
              set high_by "$check $direction $scene"
            }
          } elseif {$advance - $room > $low} {
            set low [expr {$advance - $room}]
            set low_by "$check $direction $scene"
          }
        }
      }
    }
    set aim [dict get $branch advance]
    set half [expr {min($aim - $low, $high - $aim)}]
    set tolerance [dict get $branch tolerance]
    if {$tolerance > $half} {
      lappend wide [list $index $tolerance $half]
    }
    if {[llength $narrowest] == 0 || $half < [lindex $narrowest 1]} {
      set narrowest [list $index $half]
    }
    set band [format "%s to %s" [expr {$low == -Inf ? "none" : [format %.1f $low]}] \
      [expr {$high == Inf ? "none" : [format %.1f $high]}]]
    lappend band_rows [format "%-16s  %9.1f  %s, %s" $band $half $low_by $high_by]
    puts [format "clock: macro branch %d, band of advance %s ps, half band %.1f ps, bounded by %s and %s" \
      $index $band $half $low_by $high_by]
  }

  lassign $narrowest narrowest_index narrowest_half
  set band_summary [format "narrowest half band %.1f ps at branch %d" $narrowest_half $narrowest_index]
  if {[llength $wide] == 0} {
    append band_summary ", every tolerance within its branch's half band"
  } else {
    lassign [lindex [lsort -real -index 3 [lmap entry $wide {list {*}$entry [expr {[lindex $entry 2] - [lindex $entry 1]}]}]] 0] \
      wide_index wide_tolerance wide_half
    append band_summary [format ", %d of %d branches with a tolerance wider than their half band" \
      [llength $wide] [llength $branches]]
  }
  puts "clock: macro branch bands, $band_summary"

  set rows {}
  for {set index 0} {$index < [llength $branches]} {incr index} {
    lappend rows "[lindex $report_rows $index]  [lindex $band_rows $index]"
  }
  write_lines $report_dir/4_cts_macro_branches.rpt [concat $report_head \
    [list [format "%s  %-16s  %9s  %s" $report_columns "band (ps)" "half band" "bounded by"]] $rows \
    [list "" "Result: $summary" \
      [format "Bands after repair, setup reserve %s ps at slow, hold margin %s ps at slow and fast, both modes: %s" \
        $setup_reserve $hold_margin $band_summary]]]
  if {[llength $wide] > 0} {
    error [format "clock: the tolerance of %s ps is wider than the half band of advance of branch %d, %.1f ps, see 4_cts_macro_branches.rpt" \
      $wide_tolerance $wide_index $wide_half]
  }
}

report_design_area
write_stage
