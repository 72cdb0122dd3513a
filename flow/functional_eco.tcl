# ----------------------------------------------------------------------------
# functional_eco.tcl : functional change on the final layout, base cells fixed
# ----------------------------------------------------------------------------

set timing_corners {slow fast typical}
set timing_modes   {func shift}
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer
set_wire_rc -clock -layer M5

# Repair margins of the routed block, the same as the base's
source $block_dir/eco.tcl
foreach name {setup_margin hold_margin slew_margin} {
  if {![info exists $name]} {
    error "eco: the block repairs the routed block but sets no $name"
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules
set change_script [block_setting FUNCTIONAL_ECO_SCRIPT]

# ============================================================================
# Base layout
# ============================================================================
set base_insts [dict create]
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] $inst
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set base_nets [dict create]
set clock_wires [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] $net
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set box [[$net getWire] getBBox]
    dict set clock_wires [$net getName] [list [[$net getWire] getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Names without the escapes of the database, and without the suffix that
# synthesis gives a register
set rtl_names [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict lappend rtl_names $name $inst
}

# The one instance of an RTL name
proc rtl_inst {name} {
  global rtl_names
  if {![dict exists $rtl_names $name]} {
    error "eco: no instance is named $name"
  }
  set insts [dict get $rtl_names $name]
  if {[llength $insts] != 1} {
    error "eco: [llength $insts] instances are named $name"
  }
  return [lindex $insts 0]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$name is not connected"
  }
  return $net
}

# ============================================================================
# Edits
# ============================================================================
set new_insts {}
set new_nets {}
set touched_nets [dict create]

proc touch {net} {
  global touched_nets base_nets
  if {[dict exists $base_nets [$net getName]]} {
    dict set touched_nets [$net getName] $net
  }
}

proc new_net {name} {
  global block new_nets
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}

# A new cell, its pins given as {pin net ...}; the output net is made
proc new_cell {name master_name connections} {
  global block db new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin_name net} $connections {
    [pin $inst $pin_name] connect $net
    touch $net
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output net"
}

# A cell between a pin and its net: the pin's net goes to the cell's input
# named, the cell drives the pin
proc insert_before {sink cell_name master_name input connections} {
  set old_net [$sink getNet]
  if {$old_net eq "NULL"} {
    error "eco: [[$sink getInst] getName]/[[$sink getMTerm] getName] is not connected"
  }
  touch $old_net
  set cell [new_cell $cell_name $master_name [concat [list $input $old_net] $connections]]
  set net [new_net ${cell_name}_y]
  [pin $cell Y] connect $net
  $sink disconnect
  $sink connect $net
  return $cell
}

set db [ord::get_db]
# The routed block's wires already take their tracks, so the incremental
# route counts every free track. The base's adjustment of 0.25 left 114
# tracks of overflow beside the counters, every one with free tracks.
set_global_routing_layer_adjustment $tech_min_signal_layer-$tech_max_signal_layer 0
global_route -start_incremental

# The block's change: its cells, found by the RTL's names
source $change_script

global_connect
puts [format "eco: %d cells and %d nets added, %d base nets touched" \
  [llength $new_insts] [llength $new_nets] [dict size $touched_nets]]

# ============================================================================
# Placement of the new cells
# ============================================================================
# Every filler and decap is taken out, and put back after the new cells
# have their sites, except where a new cell now stands.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fillers] fillers and decaps taken out"

# Each new cell starts at the mean of the cells that it drives: base cells
# at their places, new ones once a pass has placed them, so the drivers of
# new cells follow their loads
set placed [dict create]
foreach pass {1 2 3 4 5 6 7 8 9 10} {
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other isInputSignal]} {
          continue
        }
        if {![dict exists $placed [$other_inst getName]] && !([$other_inst isPlaced]
            && [dict exists $base_insts [$other_inst getName]])} {
          continue
        }
        lassign [cell_centre $other_inst] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] drives no placed cell"
  }
}

# Base cells stay where they are: locked for legalization and untouched by
# repair, which may size and buffer only the new cells and the touched nets
set held {}
foreach {name inst} $base_insts {
  if {[$block findInst $name] ne "NULL"} {
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
foreach {name net} $base_nets {
  if {![dict exists $touched_nets $name] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

detailed_placement
estimate_parasitics -placement
report_stage_timing 5_4_eco_placed

# ============================================================================
# Repair of the touched paths
# ============================================================================
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
read_constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 5_4_eco_repaired

# ============================================================================
# Fillers back
# ============================================================================
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $base_insts [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set removed {}
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
puts "eco: [llength $removed] fillers and decaps give way to new cells"
set removed_file [open $report_dir/5_4_eco_removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file

foreach {name status} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}
foreach object $held {
  $object setDoNotTouch 0
}
global_connect

# ============================================================================
# Routing of the touched and new nets
# ============================================================================
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[dict exists $base_nets $name] && ![dict exists $touched_nets $name]} {
    # A base net that repair buffered has lost or gained pins too
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route, [dict size $touched_nets] of them base nets"

tee -variable log [list global_route -end_incremental -congestion_report_file $report_dir/5_4_eco_congestion.rpt -verbose]
set overflow [route_overflow $log]
if {$overflow > 0} {
  error "eco: the incremental global route overflows by $overflow tracks"
}

# The detailed router also rips up and moves the wires of nets near those
# that it routes. Every untouched net whose wires come within
# hold_margin_um of a new cell is held for the detailed route as a special
# net, its wires copied as special wires, and gets its own wires back
# afterwards. A signal net with wires on M1 or M2 over a new cell is left
# free, as it may block the new cell's pins. Clock nets are always held.
set hold_margin_um   10
set access_margin_um 0.2
set units  [$block getDbUnitsPerMicron]
set margin [expr {round($hold_margin_um * $units)}]
set access [expr {round($access_margin_um * $units)}]
set bucket [expr {round(5 * $units)}]

set new_boxes_by_bucket [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set bx [expr {([$box xMin] - $margin) / $bucket}]} {$bx <= ([$box xMax] + $margin) / $bucket} {incr bx} {
    for {set by [expr {([$box yMin] - $margin) / $bucket}]} {$by <= ([$box yMax] + $margin) / $bucket} {incr by} {
      dict lappend new_boxes_by_bucket "$bx $by" $entry
    }
  }
}

# Whether a box lies within a distance of a new cell
proc near_new_cell {x0 y0 x1 y1 distance} {
  global new_boxes_by_bucket bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $new_boxes_by_bucket "$bx $by"]} {
        continue
      }
      foreach cell [dict get $new_boxes_by_bucket "$bx $by"] {
        lassign $cell cx0 cy0 cx1 cy1
        if {$x0 <= $cx1 + $distance && $x1 >= $cx0 - $distance && $y0 <= $cy1 + $distance && $y1 >= $cy0 - $distance} {
          return 1
        }
      }
    }
  }
  return 0
}

set pin_layers {M1 M2 V1}
set held {}
set freed 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_nets $name] || [dict exists $touched_nets $name] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {![near_new_cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin]} {
    continue
  }
  set boxes {}
  set over_pins 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      lappend boxes [list via $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]]
      set layer [[$via getBottomLayer] getName]
    } else {
      lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set layer [[$shape getTechLayer] getName]
    }
    if {!$over_pins && [lsearch -exact $pin_layers $layer] >= 0
        && [near_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $access]} {
      set over_pins 1
    }
  }
  if {$over_pins && [$net getSigType] ne "CLOCK"} {
    incr freed
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $boxes {
    if {[lindex $entry 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $entry 1] [lindex $entry 2] [lindex $entry 3] NONE
    } else {
      odb::dbSBox_create $swire [lindex $entry 1] {*}[lrange $entry 2 5] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts [format "eco: %d nets held within %.0f um of the new cells, %d left free over their pins" \
  [llength $held] $hold_margin_um $freed]

tee -variable log [list detailed_route -output_drc $report_dir/5_4_eco_drc.rpt -verbose 1]
set violations [route_violations $log]

foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
if {$violations > 0} {
  error "eco: $violations routing violations left"
}
puts "eco: rerouted, no violation"

# The clock tree's wires must be those of the base
set clock_changes 0
foreach {name wire_figures} $clock_wires {
  set wire [[$block findNet $name] getWire]
  set box [$wire getBBox]
  if {[list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $wire_figures} {
    incr clock_changes
    puts "eco: clock net $name has new wires"
  }
}
if {$clock_changes > 0} {
  error "eco: $clock_changes clock nets routed anew"
}
puts "eco: [dict size $clock_wires] clock nets keep their wires"

# ============================================================================
# Fill of the gaps left beside the new cells
# ============================================================================
filler_placement -prefix ECO_FILL_ $tech_fill_cells
global_connect
set refill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    incr refill
  }
}
puts "eco: [llength $removed] fillers and decaps removed, $refill put in the gaps"

check_supplies
check_routed_layers
set antenna_faults [check_antennas -report_file $report_dir/5_4_eco_antennas.rpt]
puts "antenna: $antenna_faults nets over the technology's antenna rules"

write_stage
write_verilog $::env(STAGE_NETLIST)

extract_parasitics -ext_model_file $extraction_rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
foreach scene $timing_scenes {
  read_spef -corner $scene $spef
}
read_constraints
report_stage_timing 5_4_eco
report_stage_targets 5_4_eco $setup_margin
