# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl : one mode's hand-off constraints, read alone
# ----------------------------------------------------------------------------
# The top reads the block's constraints with the hand-off netlist and
# parasitics, and nothing else of this project or of the machine it was
# built on. This session does the same: it links the hand-off netlist to
# the kit's libraries, reads the hand-off SPEF and then the mode's file,
# with every source of a file outside the hand-off refused. The timing
# that the file gives must equal that of the project's constraints on the
# final database, which the session that wrote the file kept.

set script_dir [file dirname [info script]]
source [file join $script_dir .. scripts check_common.tcl]
source $::env(TECH_DIR)/cells.tcl
source $::env(BLOCK_DIR)/setup.tcl

proc slurp {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)
set sdc_file    $handoff_dir/$design_name.$mode.sdc

# The file is read as text, so that a case script can plant a fault in
# this copy
set sdc_text [slurp $sdc_file]
apply_case
file mkdir $::env(CHECK_WORK)
set sdc_copy [file normalize $::env(CHECK_WORK)/$design_name.$mode.sdc]
set handle [open $sdc_copy w]
puts -nonewline $handle $sdc_text
close $handle

# Reference figures of the session that wrote the file: corner, setup WNS
# and hold WNS in ps
set reference [dict create]
foreach line [split [slurp $::env(HANDOFF_SLACKS)] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[scan $line "%s %f %f" corner setup hold] != 3} {
    error "check_handoff_sdc: unparsed line in $::env(HANDOFF_SLACKS): $line"
  }
  dict set reference $corner [list $setup $hold]
}
foreach corner {slow fast} {
  if {![dict exists $reference $corner]} {
    error "check_handoff_sdc: no $corner figures in $::env(HANDOFF_SLACKS)"
  }
}

# ============================================================================
# Hand-off netlist and parasitics
# ============================================================================
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [set tech_${corner}_libs] $tech_macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $handoff_dir/$design_name.v
link_design $design_name
read_extraction $handoff_dir/$design_name.spef
info_line views "[file tail $handoff_dir/$design_name.v], [file tail $handoff_dir/$design_name.spef], kit libraries of the slow and fast corners"

# ============================================================================
# The constraints, alone
# ============================================================================
# From here on a source of any file outside the hand-off folder and this
# check's copy is an error
set allowed [list [file normalize $handoff_dir] [file normalize $::env(CHECK_WORK)]]
rename ::source ::check_handoff_source
proc ::source {args} {
  global allowed
  set path [file normalize [lindex $args end]]
  if {[lsearch -exact $allowed [file dirname $path]] < 0} {
    error "the constraints source $path, outside the hand-off views"
  }
  uplevel 1 [list ::check_handoff_source {*}$args]
}

set read_failed [catch {tee -quiet -variable messages [list read_sdc $sdc_copy]} read_error]
rename ::source {}
rename ::check_handoff_source ::source
if {$read_failed} {
  item sdc_${mode}_alone 0 "[file tail $sdc_file] does not read alone: [lindex [split $read_error "\n"] 0]"
  foreach name {constrained timing} {
    item sdc_${mode}_$name 0 "not timed, because the file does not read alone"
  }
  verdict check_handoff_sdc
}
set missing [regexp -all -line {not found} $messages]
set lines [llength [regexp -all -inline -line {^[^#\s]} $sdc_text]]
item sdc_${mode}_alone [expr {$missing == 0}] \
  [expr {$missing ? "$missing objects named in [file tail $sdc_file] were not found" : "[file tail $sdc_file]: $lines commands read without sourcing a file, every object found"}]

tee -quiet -variable unconstrained {check_setup -unconstrained_endpoints -verbose}
item sdc_${mode}_constrained [expr {![regexp {unconstrained endpoint} $unconstrained]}] \
  [expr {[regexp {unconstrained endpoint} $unconstrained] ? "unconstrained endpoints: [lrange [split [string trim $unconstrained] \n] 0 4]" : "every endpoint is constrained"}]

# ============================================================================
# Timing against the project's constraints
# ============================================================================
set differences {}
set figures {}
foreach corner {slow fast} {
  lassign [dict get $reference $corner] setup_reference hold_reference
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  lappend figures [format "%s setup %+.1f hold %+.1f ps" $corner $setup $hold]
  foreach {name value wanted} [list setup $setup $setup_reference hold $hold $hold_reference] {
    if {abs($value - $wanted) > 0.5} {
      lappend differences [format "%s %s WNS %+.1f ps, the project's constraints %+.1f ps" $corner $name $value $wanted]
    }
  }
}
item sdc_${mode}_timing [expr {[llength $differences] == 0}] \
  [expr {[llength $differences] ? [join $differences {; }] : "[join $figures {, }], as the project's constraints on the final database (within 0.5 ps)"}]

verdict check_handoff_sdc
