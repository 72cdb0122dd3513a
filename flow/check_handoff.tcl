# ----------------------------------------------------------------------------
# check_handoff.tcl : pins, obstructions and corners of the hand-off views
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source [file join $script_dir .. scripts check_common.tcl]
source $::env(TECH_DIR)/cells.tcl
source $::env(TECH_DIR)/m7_bands.tcl
source $::env(BLOCK_DIR)/setup.tcl

proc slurp {path} {
  set handle [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  return $text
}

# ============================================================================
# Views
# ============================================================================
# The views are read as text, so that a case script can plant faults in
# these copies. The abstract is then read back as a library.
set handoff_dir $::env(HANDOFF_DIR)
set corners     $::env(HANDOFF_CORNERS)
set lef_text [slurp $handoff_dir/$design_name.lef]
set liberty [dict create]
foreach corner $corners {
  dict set liberty $corner [slurp $handoff_dir/$design_name.$corner.lib]
}
apply_case

file mkdir $::env(CHECK_WORK)
set lef_copy $::env(CHECK_WORK)/$design_name.lef
set handle [open $lef_copy w]
puts -nonewline $handle $lef_text
close $handle

read_db $::env(CHECK_DB)
read_lef $lef_copy
set tech   [ord::get_db_tech]
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "check_handoff: the abstract holds no macro $design_name"
}
set width  [$master getWidth]
set height [$master getHeight]
info_line abstract "[ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um, database of [file tail $::env(CHECK_DB)]"

proc shape_of {box} {
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set signal_pins [dict create]
set supply_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {shape_of $box}]
  set entry [list [$mterm getIoType] [$mterm getSigType] $shapes]
  if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
    dict set supply_pins [$mterm getName] $entry
  } else {
    dict set signal_pins [$mterm getName] $entry
  }
}

set obstructions [dict create]
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL"} {
    error "check_handoff: an obstruction of the abstract has no layer"
  }
  dict lappend obstructions [[$box getTechLayer] getName] [lrange [shape_of $box] 1 end]
}

# ============================================================================
# Signal pins against the specification
# ============================================================================
# Every port of the specification's port table, bit by bit
set specification [slurp $::env(SPECIFICATION)]
if {![regexp {\n2\. Ports\n=+\n(.*?)\n3\. } $specification -> port_table]} {
  error "check_handoff: no section 2, Ports, in $::env(SPECIFICATION)"
}
set ports [dict create]
foreach {-> name direction bits} [regexp -all -inline {\* - ``(\w+)``\s*\n\s*- (in|out)\s*\n\s*- (\d+)\s*\n} $port_table] {
  if {$bits == 1} {
    dict set ports $name $direction
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if {[dict size $ports] == 0} {
  error "check_handoff: no port parsed from the port table of $::env(SPECIFICATION)"
}

set pin_faults {}
dict for {name direction} $ports {
  if {![dict exists $signal_pins $name]} {
    lappend pin_faults "$name has no pin"
    continue
  }
  set io [lindex [dict get $signal_pins $name] 0]
  if {$io ne [dict get {in INPUT out OUTPUT} $direction]} {
    lappend pin_faults "$name is $io"
  }
}
foreach name [dict keys $signal_pins] {
  if {![dict exists $ports $name]} {
    lappend pin_faults "$name is not a port of the specification"
  }
}
item pins [expr {[llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] {; }] : "[dict size $ports] ports of the specification, directions as specified"}]

# Sides and layers as the block's pin rules give them
proc pin_side {name} {
  global pin_sides
  foreach {pattern side layer} $pin_sides {
    if {[regexp $pattern $name]} {
      return [list $side $layer]
    }
  }
  return {}
}

set side_faults {}
set side_counts [dict create]
dict for {name entry} $signal_pins {
  set rule [pin_side $name]
  if {[llength $rule] == 0} {
    lappend side_faults "$name matches no pin rule of the block"
    continue
  }
  lassign $rule side layer
  set shapes [lindex $entry 2]
  if {[llength $shapes] == 0} {
    lappend side_faults "$name has no shape"
  }
  foreach shape $shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    set on [dict create west [expr {$x0 == 0}] east [expr {$x1 == $width}] south [expr {$y0 == 0}] \
      north [expr {$y1 == $height}]]
    if {![dict get $on $side] || $shape_layer ne $layer} {
      lappend side_faults "$name is not on the $side edge on $layer"
    }
  }
  dict incr side_counts $side
}
set side_summary [join [lmap {pattern side layer} $pin_sides {
  expr {[dict exists $side_counts $side] ? "[dict get $side_counts $side] $side on $layer" : [continue]}
}] {, }]
item pin_sides [expr {[llength $side_faults] == 0}] \
  [expr {[llength $side_faults] ? [join [lrange $side_faults 0 4] {; }] : $side_summary}]

# ============================================================================
# Supply pins
# ============================================================================
set top_layer [lindex $tech_power_only_layers end]
set supply_faults {}
foreach {net type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_pins $net]} {
    lappend supply_faults "$net has no pin"
    continue
  }
  lassign [dict get $supply_pins $net] io sig_type shapes
  if {$sig_type ne $type} {
    lappend supply_faults "$net is $sig_type"
  }
  if {[llength $shapes] == 0} {
    lappend supply_faults "$net has no shape"
  }
  set xs {}
  foreach shape $shapes {
    if {[lindex $shape 0] ne $top_layer} {
      lappend supply_faults "$net has a shape on [lindex $shape 0]"
    }
    lappend xs [lindex $shape 1]
  }
  set xs [lsort -integer $xs]
  set pitches [lsort -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {ord::dbu_to_microns [expr {$b - $a}]}]]
  info_line supply_$net "[llength $shapes] straps on [lsort -unique [lmap shape $shapes {lindex $shape 0}]], first at x = [ord::dbu_to_microns [lindex $xs 0]] um, pitch $pitches um"
}
item supply_pins [expr {[llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [join [lrange $supply_faults 0 4] {; }] : "VDD and VSS on $top_layer only"}]

# ============================================================================
# Obstructions
# ============================================================================
proc area {x0 y0 x1 y1} {
  return [expr {wide(max(0, $x1 - $x0)) * max(0, $y1 - $y0)}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [area [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Obstruction rectangles of a layer, largest first. Overlapping ones are a
# fault, because the area sums below count each rectangle once.
proc layer_rects {layer} {
  global obstructions
  if {![dict exists $obstructions $layer]} {
    return {}
  }
  set sized [lmap rect [dict get $obstructions $layer] {list [area {*}$rect] $rect}]
  return [lmap entry [lsort -real -decreasing -index 0 $sized] {lindex $entry 1}]
}

proc overlapping {rects} {
  for {set i 0} {$i < [llength $rects]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $rects]} {incr j} {
      if {[overlap [lindex $rects $i] [lindex $rects $j]] > 0} {
        return 1
      }
    }
  }
  return 0
}

proc covered_area {rect rects} {
  set sum 0
  foreach other $rects {
    incr sum [overlap $rect $other]
  }
  return $sum
}

set die [list 0 0 $width $height]
set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend signal_layers [$layer getName]
    if {[$layer getName] eq $tech_max_signal_layer} {
      break
    }
  }
}

# Below the top signal layer the whole block is closed, pins included
set lower_faults {}
foreach layer [lrange $signal_layers 0 end-1] {
  set rects [layer_rects $layer]
  if {[overlapping $rects]} {
    lappend lower_faults "$layer has overlapping obstructions"
  }
  if {[covered_area $die $rects] < [area {*}$die]} {
    lappend lower_faults "$layer is not closed over the block"
  }
}
item lower_layers [expr {[llength $lower_faults] == 0}] \
  [expr {[llength $lower_faults] ? [join $lower_faults {; }] : "[join [lrange $signal_layers 0 end-1] {, }] closed over the block"}]

# The top signal layer: each band free, every other track closed. The
# bands come from the technology set-up's rule for the block's width.
set top_signal [lindex $signal_layers end]
set spacing [[$tech findLayer $top_signal] getSpacing]
set rects [layer_rects $top_signal]
set band_faults {}
set free 0
set bands [m7_bands 0 [ord::dbu_to_microns $width]]
foreach band $bands {
  set x0 [ord::microns_to_dbu [lindex $band 0]]
  set x1 [ord::microns_to_dbu [lindex $band 1]]
  if {[covered_area [list $x0 0 $x1 $height] $rects] > 0} {
    lappend band_faults "obstruction in the band at [lindex $band 0] um"
  }
  incr free [area [expr {$x0 - $spacing}] 0 [expr {$x1 + $spacing}] $height]
}
if {[overlapping $rects]} {
  lappend band_faults "$top_signal has overlapping obstructions"
}
if {[covered_area $die $rects] < [area {*}$die] - $free} {
  lappend band_faults "$top_signal is open outside the bands"
}
item m7_bands_free [expr {[llength $band_faults] == 0}] \
  [expr {[llength $band_faults] ? [join [lrange $band_faults 0 4] {; }] : "[llength $bands] bands of $m7_band_tracks tracks free, the rest of $top_signal closed"}]

# Above it only the block's own supply shapes may be closed, and each of
# them must be closed or a pin
set supply_shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_shapes [shape_of $box]
        continue
      }
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        lassign [shape_of $shape] layer x0 y0 x1 y1
        lappend supply_shapes [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
      }
    }
  }
}

proc within {rect rects} {
  lassign $rect x0 y0 x1 y1
  foreach other $rects {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}

set upper_faults {}
foreach layer $tech_power_only_layers {
  set on_layer [lmap shape $supply_shapes {expr {[lindex $shape 0] eq $layer ? [lrange $shape 1 end] : [continue]}}]
  set pins {}
  dict for {net entry} $supply_pins {
    foreach shape [lindex $entry 2] {
      if {[lindex $shape 0] eq $layer} {
        lappend pins [lrange $shape 1 end]
      }
    }
  }
  set rects [layer_rects $layer]
  foreach rect $rects {
    if {![within $rect $on_layer]} {
      lappend upper_faults "obstruction on $layer at ([join [lmap v [lrange $rect 0 1] {ord::dbu_to_microns $v}] {, }]) um over no supply shape"
    }
  }
  foreach shape $on_layer {
    if {![within $shape [concat $rects $pins]]} {
      lappend upper_faults "supply shape on $layer at ([join [lmap v [lrange $shape 0 1] {ord::dbu_to_microns $v}] {, }]) um neither closed nor a pin"
    }
  }
  info_line upper_$layer "[llength $rects] obstructions, [llength $on_layer] supply shapes in the database"
}
item upper_layers [expr {[llength $upper_faults] == 0}] \
  [expr {[llength $upper_faults] ? [join [lrange $upper_faults 0 4] {; }] : "$tech_power_only_layers closed over the block's supply shapes only"}]

# ============================================================================
# The block under the obstructions
# ============================================================================
# Every wire of the block on a signal layer, and every instance on the
# layers that cells and macros use, must lie under the obstructions
set layer_obstructions [dict create]
foreach layer $signal_layers {
  dict set layer_obstructions $layer [layer_rects $layer]
}

proc hidden {layer rect} {
  global layer_obstructions
  if {![dict exists $layer_obstructions $layer]} {
    return 1
  }
  set rects [dict get $layer_obstructions $layer]
  return [expr {[within $rect $rects] || [covered_area $rect $rects] >= [area {*}$rect]}]
}

set exposed {}
set shapes_seen 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set parts {}
        foreach box [$via getBoxes] {
          lassign [shape_of $box] layer x0 y0 x1 y1
          lappend parts [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
        }
      } else {
        set parts [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach part $parts {
        incr shapes_seen
        if {![hidden [lindex $part 0] [lrange $part 1 end]]} {
          lappend exposed "$name on [lindex $part 0] at [ord::dbu_to_microns [lindex $part 1]], [ord::dbu_to_microns [lindex $part 2]] um"
        }
      }
    }
  }
}
foreach part $supply_shapes {
  incr shapes_seen
  if {![hidden [lindex $part 0] [lrange $part 1 end]]} {
    lappend exposed "supply on [lindex $part 0] at [ord::dbu_to_microns [lindex $part 1]], [ord::dbu_to_microns [lindex $part 2]] um"
  }
}
set instance_layers [lrange $signal_layers 0 [lsearch -exact $signal_layers M4]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach layer $instance_layers {
    if {![hidden $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      lappend exposed "[$inst getName] on $layer"
    }
  }
}
item block_covered [expr {[llength $exposed] == 0}] \
  [expr {[llength $exposed] ? "[llength $exposed] shapes exposed: [join [lrange $exposed 0 4] {; }]" : "$shapes_seen wire and supply shapes and [llength [$block getInsts]] instances under the obstructions"}]

# ============================================================================
# Timing models
# ============================================================================
# Liberty text of one pin group of the cell
proc liberty_pin {text pin} {
  set start [string first "    pin(\"$pin\") \{" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  return [string range $text $start [expr {$end < 0 ? "end" : $end}]]
}

# First value of a table of one timing type, at the smallest slew and load
proc first_value {group type table} {
  set pattern [string map [list TYPE $type TABLE $table] {timing_type : TYPE;\s*(?:sdf_cond : [^;]*;\s*)?TABLE\([^)]*\) \{\s*values\("([-0-9.]+)}]
  if {![regexp $pattern $group -> value]} {
    return ""
  }
  return $value
}

set corner_faults {}
set latency [dict create]
foreach corner $corners {
  set text [dict get $liberty $corner]
  set kit_text [slurp [lindex [set tech_${corner}_libs] 0]]
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "\n\\s*$key : (\[-0-9.\]+);" $text -> value] || ![regexp "\n\\s*$key : (\[-0-9.\]+);" $kit_text -> kit_value]} {
      error "check_handoff: no $key in the $corner model or its kit library"
    }
    if {$value != $kit_value} {
      lappend corner_faults "$corner model has $key $value, its kit library $kit_value"
    }
  }
  if {![regexp "library \\(${design_name}_$corner\\)" $text] || ![regexp "cell \\(\"$design_name\"\\)" $text]} {
    lappend corner_faults "$corner model is not library ${design_name}_$corner with cell $design_name"
  }
  foreach clock $design_clocks {
    set group [liberty_pin $text $clock]
    set early [first_value $group min_clock_tree_path cell_rise]
    set late [first_value $group max_clock_tree_path cell_rise]
    if {$early eq "" || $late eq ""} {
      error "check_handoff: no clock tree path of $clock in the $corner model"
    }
    dict set latency $corner $clock $late
    info_line latency_$corner "$clock clock tree $early to $late ps at the sharpest clock edge"
  }
  set output [first_value [liberty_pin $text $handoff_output_port] rising_edge cell_rise]
  if {$output eq ""} {
    error "check_handoff: no clock-to-output arc of $handoff_output_port in the $corner model"
  }
  dict set latency $corner output $output
}

# Slower corners must give longer clock trees and clock-to-output
set order [lmap corner {fast typical slow} {expr {[lsearch -exact $corners $corner] >= 0 ? $corner : [continue]}}]
foreach key [concat $design_clocks output] {
  set values [lmap corner $order {dict get $latency $corner $key}]
  if {[lsort -real -increasing $values] ne $values || [llength [lsort -unique $values]] != [llength $values]} {
    lappend corner_faults "$key does not grow from [join $order { to }]: [join $values {, }] ps"
  }
}
item liberty_corners [expr {[llength $corner_faults] == 0}] \
  [expr {[llength $corner_faults] ? [join [lrange $corner_faults 0 4] {; }] : "[join $corners {, }] at their kit libraries' voltage and temperature, delays ordered"}]

# The models' pins and directions against the abstract's signal pins
set model_faults {}
foreach corner $corners {
  set model_pins [dict create]
  foreach {-> name direction} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\s*direction : (\w+);} [dict get $liberty $corner]] {
    dict set model_pins $name $direction
  }
  dict for {name entry} $signal_pins {
    set io [string tolower [lindex $entry 0]]
    if {![dict exists $model_pins $name]} {
      lappend model_faults "$corner model lacks $name"
    } elseif {[dict get $model_pins $name] ne $io} {
      lappend model_faults "$name is [dict get $model_pins $name] in the $corner model"
    }
  }
  foreach name [dict keys $model_pins] {
    if {![dict exists $signal_pins $name]} {
      lappend model_faults "$name of the $corner model is not in the abstract"
    }
  }
}
item liberty_pins [expr {[llength $model_faults] == 0}] \
  [expr {[llength $model_faults] ? [join [lrange $model_faults 0 4] {; }] : "[dict size $signal_pins] pins with the abstract's directions in each model"}]

verdict check_handoff
