# ----------------------------------------------------------------------------
# handoff.tcl : abstract, timing models, constraints and netlist for the top
# ----------------------------------------------------------------------------

set flow_dir    [file dirname [info script]]
set tech_dir    $::env(TECH_DIR)
set handoff_dir $::env(HANDOFF_DIR)
source $::env(BLOCK_DIR)/setup.tcl
set view        [file join $handoff_dir $design_name]
file mkdir $handoff_dir

# Each view is written under a temporary name and renamed once the whole
# session has passed, so that a failed session leaves no view newer than
# its inputs.
set finished {}
proc staged {path} {
  global finished
  lappend finished $path
  return $path.new
}
proc publish {} {
  global finished
  foreach path $finished {
    file rename -force $path.new $path
  }
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# ============================================================================
# Timing model of one corner
# ============================================================================
# Only the corner named is loaded. With several corners in one session the
# fast model took the slow clock-to-output, which hides hold misses at the
# top. The constraints are the functional ones without set_driving_cell,
# whose cell the model would otherwise count into every arc.
if {$::env(HANDOFF_STEP) eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  set timing_corners [list $corner]
  set ::clock_tree_built 1
  source $flow_dir/setup.tcl
  source [file join $flow_dir .. scripts check_common.tcl]

  # The port delays count from the clock arrival, which needs the wires
  read_extraction $::env(HANDOFF_SPEF)
  read_constraints

  set model [staged $view.$corner.lib]
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $model

  # Registers behind the clocked ports, and their clock arrival
  set registers [dict create]
  foreach clock [get_clocks *] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      dict set registers [get_full_name [get_cells -of_objects $pin]] [list [get_name $clock] $pin]
    }
  }
  set unclocked $handoff_unclocked_ports
  set reached [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $unclocked $name] >= 0} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $inst]} {
        dict set reached $inst [dict get $registers $inst]
      }
    }
  }

  set report [open $::env(REPORT_DIR)/handoff_$corner.rpt w]
  puts $report "Clock arrival at the port registers, $corner corner, from the session of [file tail $view].$corner.lib (ps)"
  puts $report [format "%-9s %9s %10s %10s %10s %10s" clock registers early_min late_min late_mean late_max]
  foreach clock [get_clocks *] {
    set late {}
    set early {}
    dict for {inst entry} $reached {
      lassign $entry name pin
      if {$name eq [get_name $clock]} {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
      }
    }
    if {[llength $late] == 0} {
      error "handoff: no port reaches a register of [get_name $clock]"
    }
    set late [lsort -real $late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set line [format "%-9s %9d %10.1f %10.1f %10.1f %10.1f" [get_name $clock] [llength $late] \
      [tcl::mathfunc::min {*}$early] [lindex $late 0] $mean [lindex $late end]]
    puts $report $line
    puts "handoff: $corner $line"
  }
  close $report

  publish
  puts "handoff: [file tail $view].$corner.lib written"
  exit
}

# ============================================================================
# Constraints of one mode, standing alone
# ============================================================================
# The mode's constraints are read on the final database with its extracted
# parasitics and the corners of the final stage, and written back by the
# timer as plain commands with their values: the clock file and the port
# delays' reference pins, which follow this layout's clock tree, are then
# written in, and the file sources nothing. The worst slack of each corner
# is kept beside it, for the hand-off check to compare against.
if {$::env(HANDOFF_STEP) eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set timing_corners {slow fast typical}
  set ::clock_tree_built 1
  source $flow_dir/setup.tcl
  source [file join $flow_dir .. scripts check_common.tcl]

  read_extraction $::env(HANDOFF_SPEF)
  read_constraints

  set written [staged $view.$mode.sdc]
  write_sdc -no_timestamp $written.body
  set handle [open $written.body]
  set body [read $handle]
  close $handle
  file delete $written.body
  set handle [open $written w]
  puts $handle "# $design_name constraints of the $mode mode, for the final layout"
  puts $handle "#"
  puts $handle "# Written by flow/handoff.tcl from [file tail $::env(DESIGN_SDC)] on the final database, with its"
  puts $handle "# clock tree: the port delays count from the register clock pins that the"
  puts $handle "# constraints chose on this layout. Units are ps and fF. Do not edit."
  puts -nonewline $handle $body
  close $handle

  set slacks [open [staged $::env(HANDOFF_SLACKS)] w]
  puts $slacks "# Worst slack (ps) of the $mode mode's constraints on the final database and [file tail $::env(HANDOFF_SPEF)]"
  foreach corner {slow fast} {
    puts $slacks [format "%s %.1f %.1f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    puts "handoff: $mode $corner [format {setup WNS %+.1f ps, hold WNS %+.1f ps} \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]"
  }
  close $slacks

  publish
  puts "handoff: [file tail $view].$mode.sdc written"
  exit
}

# ============================================================================
# Abstract, netlist and M7 bands
# ============================================================================
source $tech_dir/cells.tcl
source $tech_dir/m7_bands.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set width  [$die dx]
set height [$die dy]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "handoff: the die does not start at the origin"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Signal layers are closed over the whole block, the signal pins included.
# In a trial top the router reached every pin so, while a clearance of one
# pitch cut around each pin drew vias into it that broke spacing to the
# neighbours.
if {$tech_max_signal_layer ne "M7"} {
  error "handoff: the set-up gives signals up to $tech_max_signal_layer, not M7"
}
set obstructions [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  dict set obstructions [$layer getName] [list [list 0 0 $width $height]]
  if {[$layer getName] eq $tech_max_signal_layer} {
    break
  }
}

# M7 stays open over each band, widened by the spacing of M7 on both
# sides. The obstruction then ends at the edge of the block's last track
# beside the band, and a bus on the band's first track keeps its spacing.
set m7_spacing [[$tech findLayer M7] getSpacing]
set bands [m7_bands [um 0] [um $width]]
set strips {}
set x 0
foreach band $bands {
  lassign $band x0 x1
  lappend strips [list $x 0 [expr {[ord::microns_to_dbu $x0] - $m7_spacing}] $height]
  set x [expr {[ord::microns_to_dbu $x1] + $m7_spacing}]
}
lappend strips [list $x 0 $width $height]
dict set obstructions M7 $strips

# On the supply-only layers only the block's own supply shapes are closed,
# and those of the top layer are its pins
set pin_shapes {}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc inside {shape shapes} {
  lassign $shape layer x0 y0 x1 y1
  foreach other $shapes {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if {$layer eq $other_layer && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}

# Straps first, so that the vias' shapes fall inside them
set supply_wires {}
set supply_vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        lappend supply_vias [list [[$shape getTechLayer] getName] \
          [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
      }
    }
  }
}
set upper {}
foreach shape [concat $supply_wires $supply_vias] {
  if {[lsearch -exact $tech_power_only_layers [lindex $shape 0]] < 0} {
    continue
  }
  if {![inside $shape $pin_shapes] && ![inside $shape $upper]} {
    lappend upper $shape
  }
}
foreach shape $upper {
  dict lappend obstructions [lindex $shape 0] [lrange $shape 1 end]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The writer closes every layer in use over the whole die, the M7 bands
# and the supply-only layers included, so its obstructions are replaced.
set raw $view.lef.raw
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw

set obs "  OBS\n"
dict for {layer rects} $obstructions {
  append obs "    LAYER $layer ;\n"
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    append obs "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;\n"
  }
}
append obs "  END\n"
if {[regsub "\n  OBS\n.*?\n  END\n(END $design_name\n)" $text "\n${obs}\\1" text] != 1} {
  error "handoff: no obstruction section found in the written abstract"
}
set handle [open [staged $view.lef] w]
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Fill, decap and tap cells have no Liberty view in the kit and no signal
# pin, so a top that times or simulates the block flat could not link them.
write_verilog -remove_cells [concat $tech_fill_cells $tech_tap_cells] [staged $view.v]

# ----------------------------------------------------------------------------
# M7 bands
# ----------------------------------------------------------------------------
set handle [open [staged $view.m7_bands.txt] w]
puts $handle "# M7 bands of $design_name, free for the chip's buses, in um from the block's origin."
puts $handle "# Each band holds $m7_band_tracks M7 tracks (pitch $m7_pitch, offset $m7_offset) and runs over the full height of [um $height]."
puts $handle [format "%-5s %9s %9s" band x0 x1]
set index 0
foreach band $bands {
  puts $handle [format "%-5d %9s %9s" $index {*}$band]
  incr index
}
close $handle

# ----------------------------------------------------------------------------
# Abstract report
# ----------------------------------------------------------------------------
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$box xMin] == 0} {
      dict lappend edges "west [$layer getName]" [$box yMin] [$box yMax]
    } elseif {[$box xMax] == $width} {
      dict lappend edges "east [$layer getName]" [$box yMin] [$box yMax]
    } elseif {[$box yMin] == 0} {
      dict lappend edges "south [$layer getName]" [$box xMin] [$box xMax]
    } else {
      dict lappend edges "inside [$layer getName]" [$box xMin] [$box yMin]
    }
  }
}

set report [open $::env(REPORT_DIR)/handoff_abstract.rpt w]
puts $report "Abstract of $design_name: [um $width] x [um $height] um"
dict for {edge spans} $edges {
  lassign $edge side layer
  puts $report "signal pins on the $side edge on $layer: [expr {[llength $spans] / 2}], from [um [tcl::mathfunc::min {*}$spans]] to [um [tcl::mathfunc::max {*}$spans]] um"
}
foreach net {VDD VSS} {
  set xs {}
  set widths {}
  set spans {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend xs [$box xMin]
      lappend widths [um [$box dx]]
      lappend spans "[um [$box yMin]] to [um [$box yMax]]"
      set layer [[$box getTechLayer] getName]
    }
  }
  set xs [lsort -integer $xs]
  set pitches [lsort -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {um [expr {$b - $a}]}]]
  puts $report "$net pins on $layer: [llength $xs], width [lsort -unique $widths] um, pitch $pitches um, first at x = [um [lindex $xs 0]] um, y [join [lsort -unique $spans] {, }] um"
}
dict for {layer rects} $obstructions {
  puts $report "obstruction rectangles on $layer: [llength $rects]"
}
puts $report "M7 bands: [llength $bands] of $m7_band_tracks tracks, listed in [file tail $view].m7_bands.txt"
close $report

publish
puts "handoff: [file tail $view].lef, .v and .m7_bands.txt written, [llength $bands] M7 bands"
