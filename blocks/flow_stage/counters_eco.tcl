# ----------------------------------------------------------------------------
# counters_eco.tcl : writable event counters, edits per counter and bit
# ----------------------------------------------------------------------------

# Every flop of the block holds its value at D and drives the complement
# at QN, as the scan flops have no Q.
proc register_qn {name} {
  return [pin_net [rtl_inst $name] QN]
}

# A new gate on the nets given, with an output net named after it
proc gate {name master_name inputs} {
  set cell [new_cell $name $master_name $inputs]
  set net [new_net ${name}_y]
  [pin $cell Y] connect $net
  return $net
}

set cell_inv  INVx1_ASAP7_75t_R
set cell_and2 AND2x2_ASAP7_75t_R
set cell_and3 AND3x1_ASAP7_75t_R
set cell_and4 AND4x1_ASAP7_75t_R
set cell_nand2 NAND2x1_ASAP7_75t_R
set cell_nor3 NOR3x1_ASAP7_75t_R
set cell_or2  OR2x2_ASAP7_75t_R
set cell_or3  OR3x1_ASAP7_75t_R
set cell_or5  OR5x1_ASAP7_75t_R
set cell_mux  AO22x1_ASAP7_75t_R

set counter_count 6

# ============================================================================
# Core reset
# ============================================================================
# The agent's reset is the output of u_core_reset.u_bypass, spread by a
# tree of buffers and inverters. The write select takes the tree's net of
# the inverted reset whose loads lie nearest the counters' clock gates.
proc reset_tree_nets {root_net} {
  set nets [list [list $root_net 0]]
  set queue $nets
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set flips 0
      } elseif {[string match INV* $master_name]} {
        set flips 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set entry [list [$output getNet] [expr {$inverted ^ $flips}]]
          lappend nets $entry
          lappend queue $entry
        }
      }
    }
  }
  return $nets
}

set gate_xs 0
set gate_ys 0
for {set i 0} {$i < $counter_count} {incr i} {
  lassign [cell_centre [rtl_inst "u_config.g_counter\[$i\].u_counter.u_gate.u_icg"]] x y
  incr gate_xs $x
  incr gate_ys $y
}
set gate_x [expr {$gate_xs / $counter_count}]
set gate_y [expr {$gate_ys / $counter_count}]

set reset_n_net ""
set reset_distance 0
foreach entry [reset_tree_nets [pin_net [rtl_inst u_core_reset.u_bypass] Y]] {
  lassign $entry net inverted
  if {!$inverted} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [cell_centre [$iterm getInst]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$reset_n_net eq "" || $distance < $reset_distance} {
      set reset_n_net $net
      set reset_distance $distance
    }
  }
}
if {$reset_n_net eq ""} {
  error "eco: the core reset tree has no inverted net"
}
puts [format "eco: inverted core reset taken from net %s, %.1f um from the counters' clock gates" \
  [$reset_n_net getName] [expr {$reset_distance / double([$block getDbUnitsPerMicron])}]]

# ============================================================================
# Write select
# ============================================================================
# go is state == AGENT_HOLD (2'b10) with issue_hold, issue_hold_seen and
# back_empty_seen. A counter write is go with request_write and is_counter,
# and is not made in reset. The status takes OK for it without the reset
# term, as the status register has no reset.
set state_low [gate eco_state_low $cell_inv [list A [register_qn u_config.state\[0\]]]]
set go_n [gate eco_go_n $cell_or5 [list \
  A [register_qn u_config.state\[1\]] \
  B $state_low \
  C [register_qn u_config.issue_hold] \
  D [register_qn u_config.issue_hold_seen] \
  E [register_qn u_config.back_empty_seen]]]
set counter_access [gate eco_counter_access $cell_nor3 [list \
  A $go_n \
  B [register_qn u_config.request_write] \
  C [register_qn u_config.is_counter]]]
set counter_access_n [gate eco_counter_access_n $cell_or3 [list \
  A $go_n \
  B [register_qn u_config.request_write] \
  C [register_qn u_config.is_counter]]]
set counter_write [gate eco_counter_write $cell_and2 [list A $counter_access B $reset_n_net]]

# Address bits in both polarities
for {set k 0} {$k < 3} {incr k} {
  set address_n($k) [register_qn u_config.request_address\[$k\]]
  set address($k) [gate eco_address_$k $cell_inv [list A $address_n($k)]]
}

for {set i 0} {$i < $counter_count} {incr i} {
  set match {}
  foreach k {2 1 0} {
    lappend match [expr {(($i >> $k) & 1) ? $address($k) : $address_n($k)}]
  }
  set address_match [gate eco_counter_${i}_address $cell_and3 [list A [lindex $match 0] B [lindex $match 1] C [lindex $match 2]]]
  set select($i) [gate eco_counter_${i}_select $cell_and2 [list A $counter_write B $address_match]]
  set select_n($i) [gate eco_counter_${i}_select_n $cell_nand2 [list A $counter_write B $address_match]]
}

# ============================================================================
# Write data
# ============================================================================
for {set b 0} {$b < 32} {incr b} {
  set data($b) [gate eco_write_data_$b $cell_inv [list A [register_qn u_config.request_data\[$b\]]]]
}

# low_full takes whether the written lower half is 0xFFFF
set ones {}
for {set q 0} {$q < 4} {incr q} {
  set base [expr {4 * $q}]
  lappend ones [gate eco_write_ones_$q $cell_and4 [list A $data($base) B $data([expr {$base + 1}]) \
    C $data([expr {$base + 2}]) D $data([expr {$base + 3}])]]
}
set low_ones [gate eco_write_low_ones $cell_and4 [list A [lindex $ones 0] B [lindex $ones 1] \
  C [lindex $ones 2] D [lindex $ones 3]]]

# ============================================================================
# Counters
# ============================================================================
# Each D input gets a select between the written bit and its old next
# state: AO22 with A1 = select, A2 = data, B1 = select_n, B2 = old D.
proc write_select {flop name select select_n value} {
  insert_before [pin [rtl_inst $flop] D] $name $::cell_mux B2 [list A1 $select A2 $value B1 $select_n]
}

for {set i 0} {$i < $counter_count} {incr i} {
  set counter u_config.g_counter\[$i\].u_counter
  for {set b 0} {$b < 16} {incr b} {
    write_select $counter.low\[$b\] eco_counter_${i}_low_$b $select($i) $select_n($i) $data($b)
    write_select $counter.high\[$b\] eco_counter_${i}_high_$b $select($i) $select_n($i) $data([expr {16 + $b}])
  }
  write_select $counter.low_full eco_counter_${i}_low_full $select($i) $select_n($i) $low_ones

  # The clock gate opens for the write as for an event
  insert_before [pin [rtl_inst $counter.u_gate.u_icg] ENA] eco_counter_${i}_enable $cell_or2 A [list B $select($i)]
}

# ============================================================================
# Status
# ============================================================================
# A counter write is no longer refused: its status is OK (0) in both bits
for {set k 0} {$k < 2} {incr k} {
  insert_before [pin [rtl_inst u_config.cross_status\[$k\]] D] eco_status_$k $cell_and2 A [list B $counter_access_n]
}
