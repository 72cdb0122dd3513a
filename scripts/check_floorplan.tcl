# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed block against the floorplan and scan targets
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
source $::env(TECH_DIR)/cells.tcl
source $::env(TECH_DIR)/m7_bands.tcl
set block_dir $::env(BLOCK_DIR)
source $block_dir/setup.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
proc item {name passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  %-18s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc find_macro {master pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "${pattern}\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no instance of $master matches $pattern"
}

# A test case may disturb the design here to show that a check fails.
if {[info exists ::env(CASE_SCRIPT)]} {
  source $::env(CASE_SCRIPT)
}

# Chains and their clocks as the block plans them
set chain_clocks {}
foreach {clock count} $scan_chain_clocks {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set chain_count [llength $chain_clocks]

# ============================================================================
# Utilization
# ============================================================================
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[lsearch -exact [concat $tech_tap_cells $tech_fill_cells] [$master getName]] < 0
            && [$master getType] ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + [area_um2 $master]}]
  }
}

set cell_property   [odb::dbDoubleProperty_find $block floorplan_cell_area]
set target_property [odb::dbDoubleProperty_find $block target_utilization]
if {$cell_property eq "NULL" || $target_property eq "NULL"} {
  item utilization 0 "the database holds no floorplan sizing"
} else {
  set target [expr {100.0 * [$target_property getValue]}]
  set start [expr {100.0 * ([$cell_property getValue] + $macro_area) / $core_area}]
  item utilization [expr {$target == $utilization_target && abs($start - $target) <= $utilization_tolerance}] \
    [format "starting %.2f %% (cells after scan swap and macros), target %.0f +- %.1f %%" \
      $start $utilization_target $utilization_tolerance]
}
puts [format "INFO  %-18s  %.2f %% (cells without taps and fill, and macros, over the core)" \
  placed_utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

set aspect [expr {double([$core dx]) / [$core dy]}]
item aspect_ratio [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, width over height %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# ============================================================================
# Macros
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Hard keep-out around every macro, soft one in every pin channel
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach keep $hard {
    set margins [list \
      [expr {[$box xMin] == [$core xMin] ? 99 : [um [expr {[$box xMin] - [$keep xMin]}]]}] \
      [expr {[$box yMin] == [$core yMin] ? 99 : [um [expr {[$box yMin] - [$keep yMin]}]]}] \
      [expr {[$keep xMax] >= [$core xMax] ? 99 : [um [expr {[$keep xMax] - [$box xMax]}]]}] \
      [expr {[$keep yMax] >= [$core yMax] ? 99 : [um [expr {[$keep yMax] - [$box yMax]}]]}]]
    if {[tcl::mathfunc::min {*}$margins] >= $halo_min - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}

# Pairs: the MY macro on the left, the R0 one on the right, pins facing
proc pair_of {left right} {
  global channel_min channel_max soft
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set channel [um [expr {[$right_box xMin] - [$left_box xMax]}]]
  set faults {}
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    lappend faults "[$left getName] [$left getOrient] and [$right getName] [$right getOrient] do not face"
  }
  if {$channel < $channel_min || $channel > $channel_max} {
    lappend faults "[format %.2f $channel] um channel after [$left getName]"
  }
  if {[$left_box yMin] != [$right_box yMin]} {
    lappend faults "[$left getName] and [$right getName] are not level"
  }
  set blocked 0
  foreach keep $soft {
    if {[$keep xMin] >= [$left_box xMax] && [$keep xMax] <= [$right_box xMin] && [$keep dy] > 0} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend faults "no soft blockage in the channel after [$left getName]"
  }
  return $faults
}

item keep_outs [expr {[llength $bare] == 0}] \
  [expr {[llength $bare] ? "no halo around [join $bare {, }]" : "[llength $macros] macros with a halo of $halo_min um or more"}]

# Macro pairs and rows of the block's floorplan
source $block_dir/check_floorplan.tcl

# ============================================================================
# Pins
# ============================================================================
set pin_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set name [$bterm getName]
  set rule {}
  foreach {pattern side layer} $pin_sides {
    if {[regexp $pattern $name]} {
      set rule [list $side $layer]
      break
    }
  }
  if {[llength $rule] == 0} {
    lappend pin_faults "$name matches no pin rule of the block"
    continue
  }
  lassign $rule side layer
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_faults "$name has no pin"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set on [dict create \
      west  [expr {[$box xMin] == [$die xMin]}] \
      east  [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] \
      north [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $on $side]} {
      lappend pin_faults "$name is not on the $side edge"
    }
    foreach shape [$pin getBoxes] {
      set shape_layer [[$shape getTechLayer] getName]
      if {$shape_layer ne $layer} {
        lappend pin_faults "$name is on $shape_layer, not $layer"
      }
    }
  }
}
set rules [join [lmap {pattern side layer} $pin_sides {format "%s %s %s" $pattern $side $layer}] {, }]
item pin_sides [expr {[llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] {; }] : "every pin on its side and layer ($rules)"}]

# ============================================================================
# Scan chains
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

# Scan inputs and output ports that a net reaches through buffers and
# inverters, which repair may have put into the chain
proc scan_targets {net} {
  set targets {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend targets $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend targets $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $targets
}

# Chains as listed
set listed [dict create]
set listing [open $::env(SCAN_CHAIN_FILE)]
while {[gets $listing line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] chain position clock name
  dict lappend listed $chain $name
}
close $listing

# Chains as wired, from each scan input to its scan output
set chain_faults {}
set domain_faults {}
set end_faults {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set wired {}
  set output ""
  while {$output eq "" && [llength $wired] <= [llength [$block getInsts]]} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      lappend chain_faults "chain $chain forks or stops after [llength $wired] flops"
      break
    }
    set target [lindex $targets 0]
    if {[string match *dbBTerm* $target]} {
      set output [$target getName]
      break
    }
    set flop [$target getInst]
    lappend wired [$flop getName]
    dict incr on_chain [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  if {$output ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends on '$output'"
  }
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne $wired} {
    lappend chain_faults "chain $chain differs from the chain list"
  }

  set expected [lindex $chain_clocks $chain]
  foreach name $wired {
    set port [clock_port [[$block findInst $name] findITerm CLK]]
    if {$port ne $expected} {
      lappend domain_faults "$name on chain $chain is clocked from '$port'"
    }
  }
  if {[llength $wired] > 0 && [regexp $scan_tail_pattern [lindex $wired end]]} {
    lappend end_faults "chain $chain ends on [lindex $wired end]"
  }
  puts [format "INFO  %-18s  chain %d, %d flops, %s" scan_length $chain [llength $wired] $expected]
}

set coverage_faults {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![string match SDFH* [$master getName]]} {
    if {![regexp "^([join $reset_synchronizers |])\[./\]" $name]} {
      lappend coverage_faults "$name is not a scan flop"
    }
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain $name]} {
    lappend coverage_faults "$name is on no chain"
  } elseif {[dict get $on_chain $name] != 1} {
    lappend coverage_faults "$name is on [dict get $on_chain $name] chains"
  }
}

item scan_chain_count [expr {[dict size $listed] == $chain_count && [llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {; }] : "$chain_count chains from scan_in to scan_out, as listed"}]
item scan_coverage [expr {[llength $coverage_faults] == 0}] \
  [expr {[llength $coverage_faults] ? [join [lrange $coverage_faults 0 4] {; }] : "each of $scan_flops scan flops on exactly one chain"}]
item scan_domains [expr {[llength $domain_faults] == 0}] \
  [expr {[llength $domain_faults] ? [join [lrange $domain_faults 0 4] {; }] : "chains on their clocks ($scan_chain_clocks)"}]
item scan_ends [expr {[llength $end_faults] == 0}] \
  [expr {[llength $end_faults] ? [join $end_faults {; }] : "no chain ends on a flop matching '$scan_tail_pattern'"}]

# ============================================================================
# Layers and M7 bands
# ============================================================================
# Shapes of a wire as {layer x0 y0 x1 y1}, via layers included
proc box_shapes {box x y} {
  return [list [[$box getTechLayer] getName] \
    [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
}

proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [box_shapes $box $x $y]
  }
  return $shapes
}

proc signal_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape isVia]} {
      if {[$shape getTechVia] ne "NULL"} {
        lappend shapes {*}[via_shapes [$shape getTechVia] $x $y]
      } else {
        lappend shapes {*}[via_shapes [$shape getVia] $x $y]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

set bands {}
foreach band [m7_bands [um [$die xMin]] [um [$die xMax]]] {
  lappend bands [list [ord::microns_to_dbu [lindex $band 0]] [ord::microns_to_dbu [lindex $band 1]]]
}

proc in_band {shape} {
  global bands
  lassign $shape layer x0 y0 x1 y1
  if {$layer ne "M7"} {
    return 0
  }
  foreach band $bands {
    if {$x0 < [lindex $band 1] && $x1 > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}

set layer_faults {}
set band_faults {}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          lassign [$box getViaXY] x y
          set shapes [via_shapes $via $x $y]
        } else {
          set shapes [list [box_shapes $box 0 0]]
        }
        foreach shape $shapes {
          if {[in_band $shape]} {
            lappend band_faults "[$net getName] has [lindex $shape 0] at [um [lindex $shape 1]] um"
          }
          if {[lindex $shape 0] eq "M7" && ![$box isVia]} {
            lappend layer_faults "[$net getName] has an M7 strap"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  foreach shape [signal_shapes $wire] {
    if {[lsearch -exact $tech_power_only_layers [lindex $shape 0]] >= 0} {
      lappend layer_faults "[$net getName] is routed on [lindex $shape 0]"
    }
    if {[in_band $shape]} {
      lappend band_faults "[$net getName] has [lindex $shape 0] at [um [lindex $shape 1]] um"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_band [box_shapes $box 0 0]]} {
        lappend band_faults "pin [$bterm getName] lies in a band"
      }
    }
  }
}
if {$tech_max_signal_layer ne "M7" || $tech_power_only_layers ne {M8 M9}} {
  lappend layer_faults "the set-up gives signals up to $tech_max_signal_layer and supplies only on $tech_power_only_layers"
}

set blocked 0
foreach band $bands {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box xMin] <= [lindex $band 0] && [$box xMax] >= [lindex $band 1] \
        && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      incr blocked
      break
    }
  }
}

item routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] {; }] : "signals up to $tech_max_signal_layer ($routed_nets nets routed), M8 and M9 for supplies only"}]
item m7_blockages [expr {$blocked == [llength $bands]}] \
  "$blocked of [llength $bands] bands under a routing blockage"
item m7_bands_empty [expr {[llength $band_faults] == 0}] \
  [expr {[llength $band_faults] ? [join [lrange $band_faults 0 4] {; }] : "no wire, via or pin of the block in M7 inside a band"}]

# ============================================================================
# Verdict
# ============================================================================
if {$failures > 0} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
