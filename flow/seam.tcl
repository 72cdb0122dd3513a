# ----------------------------------------------------------------------------
# seam.tcl : two chained copies timed across their seam wires
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source [file join $script_dir .. scripts check_common.tcl]
source $::env(BLOCK_DIR)/setup.tcl

set seam_dir $::env(SEAM_DIR)
file mkdir $seam_dir

# Groups of joined nets, in report order, with their labels
set group_labels {
  header       "header forward"
  header_ready "header tready back"
  ring         "ring forward"
  ring_ready   "ring ready back"
  scan_0       "scan chain 0"
  scan_1_7     "scan chains 1-7"
}
set modes {func shift}

set repeater_spacing $::env(SEAM_REPEATER_SPACING_UM)
set repeater_cell    $::env(SEAM_REPEATER_CELL)

# Published skew limits, as mode clock ps triples
set skew_limits [dict create]
if {[llength $::env(SEAM_SKEW_LIMITS)] % 3 != 0} {
  error "seam: skew limits are not mode, clock and ps: $::env(SEAM_SKEW_LIMITS)"
}
foreach {mode clock limit} $::env(SEAM_SKEW_LIMITS) {
  if {![string is integer -strict $limit]} {
    error "seam: the skew limit of $clock in $mode is not a whole number of ps: $limit"
  }
  dict set skew_limits $mode $clock $limit
}

# A bad-input case script is sourced at each step and acts at its own
proc case_step {step} {
  if {[info exists ::env(CASE_SCRIPT)] && $::env(CASE_SCRIPT) ne ""} {
    set ::seam_step $step
    uplevel #0 [list source $::env(CASE_SCRIPT)]
  }
}

proc slurp {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ============================================================================
# Report of both corners
# ============================================================================
if {$::env(SEAM_STEP) eq "report"} {
  set results {}
  foreach corner $::env(SEAM_CORNERS) {
    set path $seam_dir/seam_$corner.tsv
    if {![file exists $path]} {
      error "seam: no results of the $corner corner in $path"
    }
    foreach line [split [string trim [slurp $path]] "\n"] {
      lappend results [split $line "\t"]
    }
  }

  set report [open $::env(SEAM_REPORT) w]
  puts $report "Two copies of $design_name joined at a step of $::env(SEAM_STEP_UM) um"
  puts $report "Models: $::env(HANDOFF_DIR)/$design_name.<corner>.lib, corners $::env(SEAM_CORNERS)"
  puts $report "Seam wires: Manhattan between pin centres of $design_name.lef, layer values of $::env(LAYER_RC_FILE)"
  puts $report "Repeaters: $repeater_cell, evenly on every seam wire longer than $repeater_spacing um"
  puts $report ""

  puts $report "Seam wires"
  puts $report [format "  %-20s %5s %10s %10s %9s %10s  %s" group nets least_um most_um repeaters segment_um layers]
  foreach {group label} $group_labels {
    set found 0
    foreach fields $results {
      lassign $fields kind corner wire_group count least most repeaters segment layers
      if {$kind eq "wire" && $wire_group eq $group && $corner eq [lindex $::env(SEAM_CORNERS) 0]} {
        puts $report [format "  %-20s %5d %10.3f %10.3f %9d %10.3f  %s" $label $count $least $most $repeaters $segment $layers]
        set found 1
      }
    }
    if {!$found} {
      error "seam: no wires of group $group in the results"
    }
  }
  puts $report ""

  puts $report "Worst slew on the seam nets, model and repeater pins (ps)"
  puts $report [format "  %-5s %-6s %-20s %9s  %s" mode corner group slew pin]
  foreach mode $modes {
    foreach corner $::env(SEAM_CORNERS) {
      foreach {group label} $group_labels {
        set found 0
        foreach fields $results {
          lassign $fields kind row_corner row_mode row_group slew pin
          if {$kind eq "slew" && $row_corner eq $corner && $row_mode eq $mode && $row_group eq $group} {
            puts $report [format "  %-5s %-6s %-20s %9.1f  %s" $mode $corner $label $slew $pin]
            set found 1
          }
        }
        if {!$found} {
          error "seam: no slew of $group in $mode at $corner in the results"
        }
      }
    }
  }
  puts $report ""

  puts $report "Worst slack per join, no skew between the copies (ps)"
  puts $report [format "  %-5s %-6s %-20s %-8s %9s  %-30s %9s  %s" mode corner group clock setup endpoint hold endpoint]
  foreach mode $modes {
    foreach corner $::env(SEAM_CORNERS) {
      foreach {group label} $group_labels {
        set row {}
        foreach fields $results {
          lassign $fields kind row_corner row_mode trial row_group clock check slack endpoint
          if {$kind eq "slack" && $row_corner eq $corner && $row_mode eq $mode && $trial eq "none" && $row_group eq $group} {
            dict set row $check [list $clock $slack $endpoint]
          }
        }
        if {![dict exists $row setup] || ![dict exists $row hold]} {
          error "seam: no slack of $group in $mode at $corner in the results"
        }
        lassign [dict get $row setup] clock setup setup_end
        lassign [dict get $row hold] -> hold hold_end
        puts $report [format "  %-5s %-6s %-20s %-8s %9.1f  %-30s %9.1f  %s" $mode $corner $label $clock $setup $setup_end $hold $hold_end]
      }
    }
  }
  puts $report ""

  # The bound of each direction is the least over the corners
  puts $report "Skew between neighbouring copies' clock ports, bound and published limit (ps)"
  puts $report [format "  %-5s %-8s %9s  %-30s %9s  %-30s %9s" mode clock later "set by" earlier "set by" published]
  foreach mode $modes {
    foreach clock $design_clocks {
      set bounds [dict create later {} earlier {}]
      foreach fields $results {
        lassign $fields kind corner row_mode row_clock direction bound group check
        if {$kind eq "bound" && $row_mode eq $mode && $row_clock eq $clock} {
          set least [dict get $bounds $direction]
          if {$least eq "" || $bound < [lindex $least 0]} {
            dict set bounds $direction [list $bound "$check, [dict get $group_labels $group], $corner"]
          }
        }
      }
      if {[dict get $bounds later] eq "" || [dict get $bounds earlier] eq ""} {
        error "seam: no skew bound of $clock in $mode in the results"
      }
      lassign [dict get $bounds later] later later_by
      lassign [dict get $bounds earlier] earlier earlier_by
      set limit [dict get $skew_limits $mode $clock]
      puts $report [format "  %-5s %-8s %9.1f  %-30s %9.1f  %-30s %9d" $mode $clock $later $later_by $earlier $earlier_by $limit]
      item skew_limit_${mode}_$clock [expr {$limit <= min($later, $earlier)}] \
        [format "published %d ps, bound %.1f ps later and %.1f ps earlier" $limit $later $earlier]
    }
  }
  puts $report ""

  puts $report "Worst slack with the published skew (ps)"
  puts $report [format "  %-5s %-6s %-8s %-24s %-20s %9s %9s" mode corner clock "second copy's port" group setup hold]
  foreach fields $results {
    lassign $fields kind corner mode trial group clock check slack endpoint
    if {$kind ne "slack" || $trial eq "none" || $check ne "setup"} {
      continue
    }
    lassign [split $trial :] trial_clock direction amount
    if {$trial_clock ne $clock} {
      continue
    }
    foreach other $results {
      lassign $other other_kind other_corner other_mode other_trial other_group -> other_check other_slack
      if {$other_kind eq "slack" && $other_corner eq $corner && $other_mode eq $mode && $other_trial eq $trial \
          && $other_group eq $group && $other_check eq "hold"} {
        set hold $other_slack
      }
    }
    puts $report [format "  %-5s %-6s %-8s %-24s %-20s %9.1f %9.1f" $mode $corner $clock "$amount ps $direction" \
      [dict get $group_labels $group] $slack $hold]
  }
  close $report
  verdict seam
  exit
}

# ============================================================================
# Pins of the abstract
# ============================================================================
set corner $::env(SEAM_CORNER)
set step   $::env(SEAM_STEP_UM)
source $::env(TECH_DIR)/cells.tcl
read_lef $tech_lef
foreach lef $tech_cell_lefs {
  read_lef $lef
}
read_lef $::env(HANDOFF_DIR)/$design_name.lef
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "seam: the abstract holds no macro $design_name"
}

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
    continue
  }
  set box [$mterm getBBox]
  dict set pins [$mterm getName] [list [$mterm getIoType] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# ============================================================================
# Joins and seam wires
# ============================================================================
# Each out pin of the first copy meets the in pin of the same name in the
# second. The wire runs between the pin centres, the second copy shifted by
# the step: horizontal on M4 and vertical on M5, the pin layers. South-edge
# pins share y, so their wires run along the channel below the copies.
set horizontal_layer M4
set vertical_layer   M5

set joins [dict create]
foreach name [lsort -dictionary [dict keys $pins]] {
  if {![regexp {^(hdr|ring|scan)_out(.*)$} $name -> port rest]} {
    continue
  }
  set partner ${port}_in$rest
  if {![dict exists $pins $partner]} {
    error "seam: $name has no partner $partner"
  }
  lassign [dict get $pins $name] direction x1 y1
  lassign [dict get $pins $partner] partner_direction x2 y2
  if {$direction eq $partner_direction} {
    error "seam: $name and $partner are both [string tolower $direction]"
  }
  set forward [expr {$direction eq "OUTPUT"}]
  switch -- $port {
    hdr  { set group [expr {$forward ? "header" : "header_ready"}] }
    ring { set group [expr {$forward ? "ring" : "ring_ready"}] }
    scan { set group [expr {$rest eq {[0]} ? "scan_0" : "scan_1_7"}] }
  }
  dict set joins seam_$name [dict create group $group forward $forward first $name second $partner \
    horizontal [expr {abs($x2 + $step - $x1)}] vertical [expr {abs($y2 - $y1)}] open 0]
}
case_step wires

# Layer values as the layout sets them, in the session's units
set layer_values [dict create]
proc record_layer_rc {args} {
  global layer_values
  if {[dict exists $args -layer] && [dict exists $args -resistance] && [dict exists $args -capacitance]} {
    dict set layer_values [dict get $args -layer] [list [dict get $args -resistance] [dict get $args -capacitance]]
  }
}
set reader [interp create -safe]
interp alias $reader set_layer_rc {} record_layer_rc
$reader eval [slurp $::env(LAYER_RC_FILE)]
interp delete $reader
foreach layer [list $horizontal_layer $vertical_layer] {
  if {![dict exists $layer_values $layer]} {
    error "seam: $::env(LAYER_RC_FILE) gives no resistance and capacitance of $layer"
  }
}

# ============================================================================
# Repeaters
# ============================================================================
# The top repeats every seam wire longer than the spacing, evenly, so that
# no segment is longer. A route runs from the driving pin as half the
# horizontal run, the vertical run and the other half.
proc route_of {join} {
  global horizontal_layer vertical_layer
  set half [expr {[dict get $join horizontal] / 2.0}]
  set route {}
  foreach {layer length} [list $horizontal_layer $half $vertical_layer [dict get $join vertical] $horizontal_layer $half] {
    if {$length > 0} {
      lappend route $layer $length
    }
  }
  return $route
}

proc route_part {route from to} {
  set part {}
  set start 0.0
  foreach {layer length} $route {
    set end [expr {$start + $length}]
    set overlap [expr {min($end, $to) - max($start, $from)}]
    if {$overlap > 1e-9} {
      lappend part $layer $overlap
    }
    set start $end
  }
  return $part
}

dict for {net join} $joins {
  set length [expr {[dict get $join horizontal] + [dict get $join vertical]}]
  set count 0
  if {![dict get $join open] && $length > $repeater_spacing} {
    set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
  }
  set stem [string trimright [regsub -all {[][]+} $net _] _]
  set route [route_of $join]
  set segment [expr {$length / ($count + 1)}]
  set segments {}
  set repeaters {}
  for {set index 0} {$index <= $count} {incr index} {
    lappend segments [dict create net [expr {$index ? "${stem}_segment$index" : $net}] \
      route [route_part $route [expr {$index * $segment}] [expr {($index + 1) * $segment}]]]
    if {$index > 0} {
      lappend repeaters ${stem}_repeater$index
    }
  }
  dict set joins $net length $length
  dict set joins $net segment $segment
  dict set joins $net segments $segments
  dict set joins $net repeaters $repeaters
}

# ============================================================================
# Libraries of the corner
# ============================================================================
read_liberty $::env(HANDOFF_DIR)/$design_name.$corner.lib
if {[sta::unit_scale resistance] != 1e3 || [sta::unit_scale capacitance] != 1e-15 || [sta::unit_scale distance] != 1e-6} {
  error "seam: the session's units are not kohm, fF and um, which the layer values and the SPEF assume"
}

# Only the kit library of this corner that holds the repeater is read
if {[lsearch -exact $tech_logic_cells $repeater_cell] < 0} {
  error "seam: the repeater $repeater_cell is not an approved logic cell"
}
set repeater_library {}
foreach library [set tech_${corner}_libs] {
  set handle [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  if {[regexp "cell\\s*\\(\\s*\"?$repeater_cell\"?\\s*\\)" $text]} {
    set repeater_library $library
    break
  }
}
unset -nocomplain text
if {$repeater_library eq ""} {
  error "seam: no $corner library of the kit holds $repeater_cell"
}
read_liberty $repeater_library

set repeater_ports [dict create input {} output {}]
foreach port [get_lib_pins -of_objects [get_lib_cells */$repeater_cell]] {
  dict lappend repeater_ports [get_property $port direction] [get_property $port name]
}
if {[llength [dict get $repeater_ports input]] != 1 || [llength [dict get $repeater_ports output]] != 1} {
  error "seam: $repeater_cell is not a buffer with one input and one output: $repeater_ports"
}
set repeater_input  [dict get $repeater_ports input]
set repeater_output [dict get $repeater_ports output]

# Ends of each segment, driver first
dict for {net join} $joins {
  set driver [expr {[dict get $join forward] ? "first" : "second"}]
  set receiver [expr {[dict get $join forward] ? "second" : "first"}]
  set starts [concat [list u_$driver/[dict get $join $driver]] \
    [lmap repeater [dict get $join repeaters] {string cat $repeater/$repeater_output}]]
  set ends [concat [lmap repeater [dict get $join repeaters] {string cat $repeater/$repeater_input}] \
    [list u_$receiver/[dict get $join $receiver]]]
  dict set joins $net segments [lmap segment [dict get $join segments] start $starts end $ends {
    dict merge $segment [dict create start $start end $end]
  }]
}

# ============================================================================
# Netlist of the pair
# ============================================================================
# Generated from the abstract's pins. Clock ports stay apart for each copy,
# so that a source latency can move one copy's edge. Pins that are not
# joined become ports of their copy and are left untimed. A repeater
# joins each pair of neighbouring segments of a seam net.
proc bus_of {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name {}]
}

set buses [dict create]
foreach name [dict keys $pins] {
  lassign [bus_of $name] base bit
  if {$bit eq ""} {
    dict set buses $base {}
  } else {
    dict lappend buses $base $bit
  }
}

set receivers [dict create]
set drivers [dict create]
dict for {net join} $joins {
  set receiver [expr {[dict get $join forward] ? "second" : "first"}]
  set driver [expr {[dict get $join forward] ? "first" : "second"}]
  if {[dict get $join open]} {
    dict set receivers $receiver/[dict get $join $receiver] open_$net
  } else {
    dict set receivers $receiver/[dict get $join $receiver] [dict get [lindex [dict get $join segments] end] net]
  }
  dict set drivers $driver/[dict get $join $driver] $net
}

set port_lines {}
set wire_lines {}
set instances {}
foreach copy {first second} {
  set connections {}
  foreach base [lsort [dict keys $buses]] {
    set bits [lsort -integer -decreasing [dict get $buses $base]]
    set names [expr {[llength $bits] ? [lmap bit $bits {format "%s\[%d\]" $base $bit}] : [list $base]}]
    set direction [lindex [dict get $pins [lindex $names 0]] 0]
    set nets {}
    foreach name $names {
      if {[dict exists $drivers $copy/$name]} {
        lappend nets [dict get $drivers $copy/$name]
      } elseif {[dict exists $receivers $copy/$name]} {
        lappend nets [dict get $receivers $copy/$name]
      } else {
        lassign [bus_of $name] -> bit
        lappend nets ${copy}_$base[expr {$bit eq "" ? "" : "\[$bit\]"}]
        if {$bit eq "" || $bit == [lindex $bits 0]} {
          set range [expr {$bit eq "" ? "" : "\[[lindex $bits 0]:0\]"}]
          lappend port_lines "  [join [concat [expr {$direction eq "OUTPUT" ? "output" : "input"}] $range ${copy}_$base]];"
        }
      }
    }
    lappend connections "    .$base\({[join $nets {, }]}\)"
  }
  lappend instances "  $design_name u_$copy (\n[join $connections ",\n"]\n  );"
}
foreach base [lsort [dict keys $buses]] {
  set bits [dict get $buses $base]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\]" : ""}]
  foreach prefix {seam_ open_seam_} {
    set used 0
    foreach net [concat [dict values $drivers] [dict values $receivers]] {
      if {[lindex [bus_of $net] 0] eq "$prefix$base"} {
        set used 1
      }
    }
    if {$used} {
      lappend wire_lines "  [join [concat wire $range $prefix$base]];"
    }
  }
}
set repeater_lines {}
dict for {net join} $joins {
  set segments [dict get $join segments]
  foreach repeater [dict get $join repeaters] before [lrange $segments 0 end-1] after [lrange $segments 1 end] {
    lappend repeater_lines "  $repeater_cell $repeater (.$repeater_input\([dict get $before net]\), .$repeater_output\([dict get $after net]\));"
    lappend wire_lines "  wire [dict get $after net];"
  }
}
set port_names [lmap line $port_lines {string trimright [lindex $line end] ";"}]

set netlist $seam_dir/seam_$corner.v
set handle [open $netlist w]
puts $handle "// Generated by flow/seam.tcl from the pins of $design_name.lef"
puts $handle "module ${design_name}_seam ([join $port_names {, }]);"
puts $handle [join $port_lines "\n"]
puts $handle [join [lsort -unique $wire_lines] "\n"]
puts $handle [join $instances "\n\n"]
if {[llength $repeater_lines]} {
  puts $handle "\n[join $repeater_lines "\n"]"
}
puts $handle "endmodule"
close $handle

# ============================================================================
# Seam wires as parasitics
# ============================================================================
# A SPEF of the seam nets, each segment a ladder of pi sections of at most
# 5 um along its route, in kohm and fF as the layer values are given.
# Unlike set_load, this gives the receiver's pin the wire's resistance too.
read_verilog $netlist
link_design ${design_name}_seam

set spef $seam_dir/seam_$corner.spef
set handle [open $spef w]
puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"${design_name}_seam\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flow/seam.tcl\""
puts $handle "*VERSION \"\"\n*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $handle "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
set section_um 5.0
set seam_drivers {}
dict for {net join} $joins {
  if {[dict get $join open]} {
    continue
  }
  foreach segment [dict get $join segments] {
    set sections {}
    foreach {layer length} [dict get $segment route] {
      lassign [dict get $layer_values $layer] resistance capacitance
      set count [expr {max(1, int(ceil($length / $section_um)))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend sections [expr {$resistance * $length / $count}] [expr {$capacitance * $length / $count}]
      }
    }
    set segment_net [dict get $segment net]
    set nodes [list [string map {/ :} [dict get $segment start]]]
    for {set index 1} {$index < [llength $sections] / 2} {incr index} {
      lappend nodes $segment_net:$index
    }
    lappend nodes [string map {/ :} [dict get $segment end]]
    lappend seam_drivers [dict get $segment start]

    set caps [lrepeat [llength $nodes] 0.0]
    set total 0.0
    set index 0
    foreach {r c} $sections {
      lset caps $index [expr {[lindex $caps $index] + $c / 2}]
      lset caps [expr {$index + 1}] [expr {[lindex $caps [expr {$index + 1}]] + $c / 2}]
      set total [expr {$total + $c}]
      incr index
    }
    puts $handle "*D_NET $segment_net [format %.6f $total]\n*CONN"
    puts $handle "*I [lindex $nodes 0] O\n*I [lindex $nodes end] I\n*CAP"
    set number 0
    foreach node $nodes c $caps {
      puts $handle "[incr number] $node [format %.6f $c]"
    }
    puts $handle "*RES"
    set index 0
    foreach {r c} $sections {
      puts $handle "[expr {$index + 1}] [lindex $nodes $index] [lindex $nodes [expr {$index + 1}]] [format %.6f $r]"
      incr index
    }
    puts $handle "*END\n"
  }
}
close $handle
read_spef $spef

# Outer ports carry no wire. Every seam driver, repeaters included, must
# be annotated.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "seam: seam nets annotated in part from $spef"
}
set unannotated [lmap line [split $annotation "\n"] {string trim $line}]
foreach driver $seam_drivers {
  if {[lsearch -exact $unannotated $driver] >= 0} {
    error "seam: $driver drives a seam net without parasitics from $spef"
  }
}

# Pins on the seam nets, by group, for the slew and load checks
set seam_pins [dict create]
dict for {net join} $joins {
  if {[dict get $join open]} {
    continue
  }
  foreach segment [dict get $join segments] {
    dict set seam_pins [dict get $segment start] [dict get $join group]
    dict set seam_pins [dict get $segment end] [dict get $join group]
  }
}

# ============================================================================
# Constraints of each mode
# ============================================================================
# Periods, uncertainty, derates and case values come from the block's own
# constraint files. Their port budgets do not apply, as the seam replaces
# them.
proc mode_settings {path} {
  global design_clocks
  set text [slurp $path]

  # Values that the constraints take from a file of the project, such as
  # the clock file, are written in place of their variables
  set values {}
  foreach {-> file} [regexp -all -inline -line {^source ([^/\s]\S*)$} $text] {
    foreach {-> name value} [regexp -all -inline -line {^set (\w+) +([\d.]+)$} [slurp $file]] {
      lappend values "\$$name" $value
    }
  }
  set text [string map $values $text]

  set settings [dict create]
  foreach {-> clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([\d.]+) } $text] {
    dict set settings period $clock $period
  }
  foreach clock $design_clocks {
    if {![dict exists $settings period $clock]} {
      error "seam: $path gives no period of $clock"
    }
  }
  foreach check {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$check (\[\\d.\]+) \\\[all_clocks\\\]\$" $text -> value]} {
      error "seam: $path gives no $check uncertainty of all clocks"
    }
    dict set settings uncertainty $check $value
  }
  foreach kind {cell net} {
    foreach side {early late} {
      if {![regexp -line "^set_timing_derate -$side -${kind}_delay (\[\\d.\]+)\$" $text -> value]} {
        error "seam: $path gives no $side derate of $kind delays"
      }
      dict set settings derate $kind $side $value
    }
  }
  dict set settings case {}
  foreach {-> value port} [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports (\w+)\]$} $text] {
    dict lappend settings case $port $value
  }
  return $settings
}

set mode_files [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set settings [dict create]
foreach mode $modes {
  dict set settings $mode [mode_settings [dict get $mode_files $mode]]
}

# The same edge reaches both copies' clock ports, ideal up to the ports and
# propagated through the models' clock arcs beyond them
proc apply_mode {mode} {
  global settings design_clocks
  set mode_settings [dict get $settings $mode]
  if {[llength [all_clocks]] > 0} {
    unset_clock_groups -asynchronous -all
  }
  foreach clock $design_clocks {
    create_clock -name $clock -period [dict get $mode_settings period $clock] [get_ports [list first_$clock second_$clock]]
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $design_clocks {list -group $clock}]]
  set_clock_uncertainty -setup [dict get $mode_settings uncertainty setup] [all_clocks]
  set_clock_uncertainty -hold [dict get $mode_settings uncertainty hold] [all_clocks]
  foreach kind {cell net} {
    set_timing_derate -early -${kind}_delay [dict get $mode_settings derate $kind early]
    set_timing_derate -late -${kind}_delay [dict get $mode_settings derate $kind late]
  }
  foreach {port value} [dict get $mode_settings case] {
    set_case_analysis $value [get_ports [list first_$port second_$port]]
  }
}

# Only the joins are timed
set clock_ports [concat {*}[lmap clock $design_clocks {list first_$clock second_$clock}]]
set outer_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports [get_name $port]] < 0} {
    lappend outer_inputs $port
  }
}
set_false_path -from $outer_inputs
set_false_path -to [all_outputs]

# ============================================================================
# Slack at the seam endpoints
# ============================================================================
# Each join ends at the receiving copy's pin. A slack beyond 1e20 ps means
# that the pin has no check of that kind.
proc receiver {join} {
  if {[dict get $join forward]} {
    return u_second/[dict get $join second]
  }
  return u_first/[dict get $join first]
}

proc measure {mode} {
  global joins
  set receivers [lmap join [dict values $joins] {receiver $join}]

  # Capture clock of each endpoint
  set clocks [dict create]
  foreach delay {max min} {
    set paths [find_timing_paths -to [get_pins $receivers] -path_delay $delay -endpoint_path_count 1 \
      -group_path_count [expr {[llength $receivers] + 1}]]
    foreach path $paths {
      dict set clocks $delay [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]
    }
  }

  set worst [dict create]
  set checked 0
  set unchecked {}
  dict for {net join} $joins {
    set name [receiver $join]
    set pin [get_pins $name]
    set slacks [dict create setup [get_property $pin slack_max] hold [get_property $pin slack_min]]
    if {[dict get $slacks setup] > 1e20 || [dict get $slacks hold] > 1e20} {
      lappend unchecked $name
      continue
    }
    incr checked
    set group [dict get $join group]
    dict for {check slack} $slacks {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      if {![dict exists $clocks $delay $name]} {
        error "seam: no $check path to $name in $mode"
      }
      set clock [dict get $clocks $delay $name]
      if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
        dict set worst $group $check [list $slack $name $clock]
      }
    }
  }
  return [list $worst $checked $unchecked]
}

set result [open $::env(SEAM_RESULT) w]

# Seam wires by group
foreach {group label} $group_labels {
  set lengths {}
  set repeaters 0
  set segment 0.0
  set layers "$horizontal_layer horizontal"
  foreach join [dict values $joins] {
    if {[dict get $join group] ne $group} {
      continue
    }
    lappend lengths [dict get $join length]
    incr repeaters [llength [dict get $join repeaters]]
    set segment [expr {max($segment, [dict get $join segment])}]
    if {[dict get $join vertical] > 0} {
      set layers "$horizontal_layer horizontal, $vertical_layer vertical"
    }
  }
  if {[llength $lengths] == 0} {
    error "seam: no join of group $group"
  }
  set lengths [lsort -real $lengths]
  puts $result [join [list wire $corner $group [llength $lengths] [format %.3f [lindex $lengths 0]] \
    [format %.3f [lindex $lengths end]] $repeaters [format %.3f $segment] $layers] "\t"]
  info_line seam_wires_$group [format "%d nets, %.3f to %.3f um, %s, %d repeaters, segments up to %.3f um" \
    [llength $lengths] [lindex $lengths 0] [lindex $lengths end] $layers $repeaters $segment]
}

proc record {mode trial worst} {
  global result corner
  dict for {group checks} $worst {
    dict for {check entry} $checks {
      lassign $entry slack pin clock
      puts $result [join [list slack $corner $mode $trial $group $clock $check [format %.1f $slack] $pin] "\t"]
    }
  }
}

# Slew, capacitance and fanout limits on the pins of the seam nets. Case
# analysis can hide a constant net from these checks, but no seam net is
# constant.
proc check_slew_load {mode} {
  global seam_pins result corner group_labels
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set violations [dict create slew 0 capacitance 0 fanout 0]
  set others 0
  set first {}
  set kind {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} $line -> pin limit value]} {
      if {[dict exists $seam_pins $pin]} {
        dict incr violations $kind
        if {$first eq ""} {
          set first "$pin $kind $value over $limit"
        }
      } else {
        incr others
      }
      continue
    }
    error "seam: unparsed line of the slew and load report in $mode: $line"
  }

  # Worst slew of each group
  set worst [dict create]
  dict for {name group} $seam_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slew $name]
    }
  }
  foreach {group label} $group_labels {
    lassign [dict get $worst $group] slew pin
    puts $result [join [list slew $corner $mode $group [format %.1f $slew] $pin] "\t"]
  }

  set count [tcl::mathop::+ {*}[dict values $violations]]
  set detail [format "%d slew, %d capacitance and %d fanout violations on %d seam pins" \
    [dict get $violations slew] [dict get $violations capacitance] [dict get $violations fanout] [dict size $seam_pins]]
  if {$count > 0} {
    append detail ", first $first"
  }
  item slew_load_$mode [expr {$count == 0}] $detail
  if {$others > 0} {
    info_line slew_load_others_$mode "$others violations on pins outside the seam nets"
  }
}

proc worst_of {worst checks} {
  global group_labels
  set least {}
  dict for {group entries} $worst {
    foreach check $checks {
      lassign [dict get $entries $check] slack pin
      if {$least eq "" || $slack < [lindex $least 0]} {
        set least [list $slack "$check [format %+.1f $slack] ps, [dict get $group_labels $group] at $pin"]
      }
    }
  }
  return $least
}

# ============================================================================
# Both copies on the same edge
# ============================================================================
set direction_of [dict create header forward header_ready back ring forward ring_ready back scan_0 forward scan_1_7 forward]
set bounds [dict create]
set aligned [dict create]
set unchecked_total 0
set endpoint_total 0
foreach mode $modes {
  apply_mode $mode
  lassign [measure $mode] worst checked unchecked
  dict set aligned $mode $worst
  record $mode none $worst
  incr endpoint_total [dict size $joins]
  incr unchecked_total [llength $unchecked]
  foreach pin [lrange $unchecked 0 4] {
    puts "seam: $pin has no setup or no hold check in $mode"
  }
  foreach check {setup hold} {
    lassign [worst_of $worst $check] slack detail
    item ${check}_$mode [expr {$slack >= 0}] $detail
  }
  check_slew_load $mode

  # A later second copy eats forward hold and backward setup, an earlier
  # one forward setup and backward hold
  dict for {group checks} $worst {
    set clock [lindex [dict get $checks setup] 2]
    foreach {direction check} [expr {[dict get $direction_of $group] eq "forward" ? {later hold earlier setup} : {later setup earlier hold}}] {
      set slack [lindex [dict get $checks $check] 0]
      if {![dict exists $bounds $mode $clock $direction] || $slack < [lindex [dict get $bounds $mode $clock $direction] 0]} {
        dict set bounds $mode $clock $direction [list $slack $group $check]
      }
    }
  }
}
item seam_endpoints [expr {$unchecked_total == 0}] \
  "[expr {$endpoint_total - $unchecked_total}] of $endpoint_total endpoints of [dict size $joins] joins in [llength $modes] modes have setup and hold checks"

dict for {mode clocks} $bounds {
  dict for {clock directions} $clocks {
    dict for {direction entry} $directions {
      lassign $entry slack group check
      puts $result [join [list bound $corner $mode $clock $direction [format %.1f $slack] $group $check] "\t"]
      info_line skew_bound_${mode}_$clock [format "%s %.1f ps, %s of %s" $direction $slack $check [dict get $group_labels $group]]
    }
  }
}

# ============================================================================
# Published skew between the copies
# ============================================================================
# A later second copy takes a source latency on its clock port, an
# earlier one the same latency on the first copy's port
set skew_trials {}
foreach mode $modes {
  foreach clock $design_clocks {
    if {![dict exists $skew_limits $mode $clock]} {
      error "seam: no published skew limit of $clock in $mode"
    }
    foreach direction {later earlier} {
      lappend skew_trials [list $mode $clock $direction [dict get $skew_limits $mode $clock]]
    }
  }
}
case_step skew

set shift_faults {}
set current_mode {}
foreach trial $skew_trials {
  lassign $trial mode clock direction amount
  if {$mode ne $current_mode} {
    apply_mode $mode
    set current_mode $mode
  }
  set moved [expr {$direction eq "later" ? "second" : "first"}]
  set_clock_latency -source -clock $clock $amount [get_ports ${moved}_$clock]
  lassign [measure $mode] worst checked unchecked
  record $mode $clock:$direction:$amount $worst

  # The edge must reach the moved copy's clock pin by the amount later,
  # and every slack of the clock move by it
  set arrival [expr {[get_property [get_pins u_$moved/$clock] arrival_max_rise] \
    - [get_property [get_pins u_[expr {$moved eq "second" ? "first" : "second"}]/$clock] arrival_max_rise]}]
  if {abs($arrival - $amount) > 0.05} {
    lappend shift_faults [format "%s %s %s: clock pins %.2f ps apart for %s ps" $mode $clock $direction $arrival $amount]
  }
  set clock_worst [dict create]
  dict for {group checks} $worst {
    if {[lindex [dict get $checks setup] 2] ne $clock} {
      continue
    }
    dict set clock_worst $group $checks
    set sign [expr {($direction eq "later") == ([dict get $direction_of $group] eq "forward") ? 1 : -1}]
    foreach check {setup hold} {
      set expected [expr {[lindex [dict get $aligned $mode $group $check] 0] + ($check eq "setup" ? $sign : -$sign) * $amount}]
      set slack [lindex [dict get $checks $check] 0]
      if {abs($slack - $expected) > 0.15} {
        lappend shift_faults [format "%s %s %s: %s %s %.1f ps, expected %.1f" $mode $clock $direction $group $check $slack $expected]
      }
    }
  }
  if {[dict size $clock_worst] == 0} {
    error "seam: no checked join of $clock in $mode with the skew applied"
  }
  lassign [worst_of $clock_worst {setup hold}] slack detail
  item skew_${mode}_${clock}_$direction [expr {$slack >= 0}] "$amount ps $direction: $detail"

  # Set back to 0, not unset: after unset_clock_latency the next trial's
  # latency moved no arrival in this tool, which skew_applied would catch
  set_clock_latency -source -clock $clock 0 [get_ports ${moved}_$clock]
}
item skew_applied [expr {[llength $shift_faults] == 0}] \
  [expr {[llength $shift_faults] ? [join [lrange $shift_faults 0 2] {; }] : "every trial moved the clock pin and the slacks by its skew"}]

close $result
verdict seam
