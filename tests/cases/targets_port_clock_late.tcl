# ----------------------------------------------------------------------------
# targets_port_clock_late.tcl : six buffers before a port register's clock
# ----------------------------------------------------------------------------

set case_flop [$block findInst {u_ring_node.ring_in_ready$_DFF_P_}]
if {$case_flop eq "NULL"} {
  error "case: no ring_in_ready register"
}
set case_pin [$case_flop findITerm CLK]
set case_net [$case_pin getNet]
$case_pin disconnect
lassign [$case_flop getLocation] case_x case_y
set case_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 6} {incr index} {
  set case_buffer [odb::dbInst_create $block $case_master case_clock_delay_$index]
  $case_buffer setLocation $case_x $case_y
  $case_buffer setPlacementStatus PLACED
  [$case_buffer findITerm A] connect $case_net
  set case_net [odb::dbNet_create $block case_clock_delay_net_$index]
  [$case_buffer findITerm Y] connect $case_net
}
$case_pin connect $case_net
