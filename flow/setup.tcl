# ----------------------------------------------------------------------------
# setup.tcl : kit views, design, constraints and stage checks
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set tech_dir     $::env(TECH_DIR)
set report_dir   $::env(REPORT_DIR)
file mkdir $report_dir

# ============================================================================
# Kit views
# ============================================================================
# The technology set-up lists the kit's files and the approved cells. The
# slow corner comes without SLVT, which only a later swap may bring in.
source $tech_dir/cells.tcl

foreach lef [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $tech_slow_libs $tech_macro_libs] {
  read_liberty $lib
}

# ============================================================================
# Design
# ============================================================================
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(DESIGN_NETLIST)
  link_design flow_stage
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Cells that no step may add
set_dont_use $tech_dont_use_layout

# ============================================================================
# Constraints and wire values
# ============================================================================
# A constraint that names a missing object only warns in the reader, which
# would leave part of the design untimed: stop the stage instead.
tee -quiet -variable sdc_messages [list read_sdc $::env(DESIGN_SDC)]
puts $sdc_messages
set missing [regexp -all -line {not found} $sdc_messages]
if {$missing > 0} {
  error "constraints: $missing objects named in $::env(DESIGN_SDC) were not found"
}

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which grid analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Stage checks
# ============================================================================
proc check_constraints {} {
  tee -quiet -variable report {check_setup -unconstrained_endpoints -verbose}
  puts $report
  if {[regexp {unconstrained endpoint} $report]} {
    error "constraints: the design has unconstrained endpoints"
  }
  puts "constraints: every endpoint is constrained"
}

# Before legalization cells sit off the rails, so only the grid is checked
proc check_supplies {{placed_cells 1}} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr loose
        if {$loose <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$loose > 0} {
    error "supply: $loose supply pins without a global connection"
  }
  foreach net {VDD VSS} {
    if {$placed_cells} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supply: every supply pin is connected and both grids are whole"
}

# Macros must lie inside the core, apart, with pins on the M4 tracks
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_width != 0 || $y0 % $track_pitch != 0} {
      lappend faults "$name at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) is off the placement grid"
    }
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
      lappend faults "$name has orientation [$inst getOrient], which puts its pins off track"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults] > 0} {
    error "macro: [llength $faults] illegal macro placements"
  }
  puts "macro: [llength $boxes] macros legal"
}

# ============================================================================
# Stage output
# ============================================================================
proc write_stage {} {
  set output $::env(STAGE_OUTPUT)
  write_db $output
  write_def [file rootname $output].def
}
