# ----------------------------------------------------------------------------
# route_blocked_pins.tcl : M2 and M3 blocked over a logic cell's pins
# ----------------------------------------------------------------------------

set case_core [$block getCoreArea]
set case_x [expr {([$case_core xMin] + [$case_core xMax]) / 2}]
set case_y [expr {([$case_core yMin] + [$case_core yMax]) / 2}]

# The logic cell nearest the core centre with two or more signal pins
set case_inst ""
set case_distance 0
foreach case_candidate [$block getInsts] {
  set case_master [$case_candidate getMaster]
  if {[$case_master isBlock] || [$case_master getType] ne "CORE"} {
    continue
  }
  set case_pins 0
  foreach case_iterm [$case_candidate getITerms] {
    if {[$case_iterm getNet] ne "NULL" && [[$case_iterm getNet] getSigType] eq "SIGNAL"} {
      incr case_pins
    }
  }
  set case_box [$case_candidate getBBox]
  set case_d [expr {abs([$case_box xCenter] - $case_x) + abs([$case_box yCenter] - $case_y)}]
  if {$case_pins >= 2 && ($case_inst eq "" || $case_d < $case_distance)} {
    set case_inst $case_candidate
    set case_distance $case_d
  }
}

set case_box [$case_inst getBBox]
puts "case: M2 and M3 blocked over [$case_inst getName] ([[$case_inst getMaster] getName])"
foreach case_layer {M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $case_layer] \
    [$case_box xMin] [$case_box yMin] [$case_box xMax] [$case_box yMax]
}
