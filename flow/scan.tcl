# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# The kit's scan flop (SDFH) has D, SE, SI, CLK and QN, the same data and
# output pins as the plain flop that synthesis maps to (DFFHQN), so each is
# swapped for its twin of the same drive and threshold voltage.
proc scan_twin {master_name} {
  global tech_scan_twin
  if {[dict exists $tech_scan_twin $master_name]} {
    return [dict get $tech_scan_twin $master_name]
  }
  return ""
}

# Flops of the block's reset synchronizers stay off the chains
proc is_reset_synchronizer {inst} {
  global reset_synchronizers
  return [regexp "^([join $reset_synchronizers |])\[./\]" [$inst getName]]
}

# Net on a flop's output, made if synthesis left the output open
proc output_net {flop} {
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
  }
  return [$output getNet]
}

# ============================================================================
# Swap
# ============================================================================
# SE goes to scan_en (repair_design builds its tree), and SI is tied to the
# flop's own output until the chains are stitched after a first placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        if {![is_reset_synchronizer $inst]} {
          error "scan: $name ([$master getName]) has no scan twin"
        }
        lappend kept $name
      }
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach pin {D CLK QN} {
      if {[dict exists $nets $pin]} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [output_net $scan_flop]
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] reset synchronizer flops left unscanned"
  foreach name $kept {
    puts "scan: unscanned $name"
  }
}

# ============================================================================
# Stitch
# ============================================================================
# Port whose clock reaches the pin, through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Serpentine order: vertical strips from west to east, up and down in turn
proc serpentine {insts strip_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {$x / $strip_width}]
    set along [expr {$strip % 2 == 0 ? $y : -$y}]
    lappend keyed [list $strip $along $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Remove the cells that drove a net which lost its last load
proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      remove_dead_cone $input
    }
  }
  odb::dbNet_destroy $net
}

# Chains by clock port and count, in chain order, as the block's
# scan_chain_clocks gives them
proc chain_clocks {} {
  global scan_chain_clocks
  set clocks {}
  foreach {clock count} $scan_chain_clocks {
    lappend clocks {*}[lrepeat $count $clock]
  }
  return $clocks
}

proc stitch_scan_chains {chain_count chain_file} {
  global scan_chain_clocks scan_tail_pattern
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set chain_clocks [chain_clocks]
  if {[llength $chain_clocks] != $chain_count} {
    error "scan: the block plans [llength $chain_clocks] chains for $chain_count scan inputs"
  }

  # Scan flops by clock domain
  set domains [dict create]
  foreach {clock count} $scan_chain_clocks {
    dict set domains $clock {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
      error "scan: the clock of [$inst getName] comes from '$port', not one of [dict keys $domains]"
    }
    dict lappend domains $port $inst
  }

  # Strips about two flop pitches wide
  set flop_count 0
  dict for {clock flops} $domains {
    incr flop_count [llength $flops]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set strip_width [expr {max(1, int(2 * sqrt($core_area / $flop_count)))}]

  # Each clock's flops in serpentine order, cut into its share of chains
  set chains {}
  foreach {clock count} $scan_chain_clocks {
    set flops [serpentine [dict get $domains $clock] $strip_width]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set length [expr {([llength $flops] + $count - 1 - $index) / $count}]
      lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
      incr start $length
    }
  }

  # A flop that matches the block's tail pattern, such as a synchronizer's
  # first stage, must not drive a scan output, so move it one place up
  # its chain.
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [regexp $scan_tail_pattern [[lindex $flops $last] getName]]} {
      set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
      incr last -1
    }
    lset chains $chain $flops
  }

  # Connect: port, SI ... QN, SI ... QN, port
  set listing [open $chain_file w]
  puts $listing "# scan_in drives SI at position 0, each QN the next SI, the last QN scan_out;"
  puts $listing "# the scan flop has only QN, so the data inverts at every position"
  puts $listing "# chain\tposition\tclock\tinstance"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set flops [lindex $chains $chain]
    if {[llength $flops] == 0} {
      error "scan: chain $chain has no flops"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach flop $flops {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [output_net $flop]
      puts $listing "$chain\t$position\t$clock\t[$flop getName]"
      incr position
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set constant [$scan_out getNet]
    $scan_out connect $previous
    remove_dead_cone $constant
    puts "scan: chain $chain ($clock) [llength $flops] flops"
  }
  close $listing
}
