# ----------------------------------------------------------------------------
# cts.tcl : clock tree stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

error "cts: the clock tree stage has no steps yet"
