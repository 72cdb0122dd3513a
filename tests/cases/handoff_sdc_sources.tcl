# ----------------------------------------------------------------------------
# handoff_sdc_sources.tcl : hand-off constraints that still source a file
# outside the hand-off
# ----------------------------------------------------------------------------
# The line that the project's functional constraints use to source the
# sign-off command's SDC helpers from where they are installed is put back
# at the head of the copy.

set case_handle [open constraints/flow_stage_func.sdc]
set case_text [read $case_handle]
close $case_handle
if {![regexp -line {^source /\S+$} $case_text case_line]} {
  error "case: the functional constraints source no file by an absolute path"
}
set sdc_text "$case_line\n$sdc_text"
