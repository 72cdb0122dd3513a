# ----------------------------------------------------------------------------
# eco.tcl : engineering change stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

error "eco: the change stage has no steps yet"
