# ----------------------------------------------------------------------------
# fit_layer_rc.tcl : unit-value global-route estimates of a routed block
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/check_common.tcl

set ::env(STAGE_INPUT) $::env(CHECK_DB)
set timing_corners {slow}
set ::clock_tree_built 1
source [file join $script_dir .. flow setup.tcl]
set_routing_layers -signal $tech_min_signal_layer-$tech_max_signal_layer -clock M4-$tech_max_signal_layer
apply_case

set fit_dir $::env(FIT_DIR)
file mkdir $fit_dir

# ============================================================================
# Routed nets
# ============================================================================
set table [open $fit_dir/nets.tsv w]
puts $table "net\tlength_um\ttype"
set routed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || [$net getWire] eq "NULL"} {
    continue
  }
  set length [ord::dbu_to_microns [[$net getWire] getLength]]
  puts $table [format "%s\t%.3f\t%s" [$net getName] $length $type]
  incr routed
}
close $table
if {$routed == 0} {
  error "fit: [file tail $::env(CHECK_DB)] holds no routed net"
}
puts "fit: $routed routed nets"

# ============================================================================
# Unit-value estimates
# ============================================================================
# Global-route estimates are linear in the values of set_layer_rc. With one
# unit on one layer or via and nothing elsewhere, the capacitance of a net
# gives its length on that layer and the resistance its length or via
# count, as the estimator counts them. The via runs keep a unit of
# capacitance on the lowest signal layer, so that no net is left empty.
set max_level [[$tech findLayer $tech_max_signal_layer] getRoutingLevel]
set layers {}
set vias {}
for {set level 1} {$level <= $max_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  lappend layers [$layer getName]
  if {$level < $max_level} {
    lappend vias [[$layer getUpperLayer] getName]
  }
}

proc set_units {unit_layer unit_via} {
  global layers vias tech_min_signal_layer
  foreach layer $layers {
    set value [expr {$layer eq $unit_layer ? 1 : 0}]
    set capacitance [expr {$unit_layer eq "" && $layer eq $tech_min_signal_layer ? 1 : $value}]
    set_layer_rc -layer $layer -resistance $value -capacitance $capacitance
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance [expr {$via eq $unit_via ? 1 : 0}]
  }
}

set probes [open $fit_dir/probes.tsv w]
puts $probes "kind\tname\tfile"
foreach layer $layers {
  set_units $layer ""
  estimate_parasitics -global_routing -spef_file $fit_dir/unit_$layer.spef
  puts $probes "layer\t$layer\tunit_$layer.spef"
}
foreach via $vias {
  set_units "" $via
  estimate_parasitics -global_routing -spef_file $fit_dir/unit_$via.spef
  puts $probes "via\t$via\tunit_$via.spef"
}
close $probes
puts "fit: unit estimates on [join $layers {, }] and [join $vias {, }]"
