# ----------------------------------------------------------------------------
# route_signal_wires.tcl : signal wires in an M7 band and on M8
# ----------------------------------------------------------------------------

# Drawn on the routed block, as the router drops wires of nets without
# pins
proc case_routed {} {
  global block tech
  set core [$block getCoreArea]
  lassign [lindex [m7_band_spans] 0] x0 x1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]

  foreach {name layer} {case_wire_m7 M7 case_wire_m8 M8} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create [odb::dbNet_create $block $name]]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    if {$layer eq "M7"} {
      $encoder addPoint $x [expr {$y + 4000}]
    } else {
      $encoder addPoint [expr {$x + 4000}] $y
    }
    $encoder end
  }
}
