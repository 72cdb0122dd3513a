# ----------------------------------------------------------------------------
# flow_stage_func.sdc : functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
source constraints/flow_stage_clocks.tcl

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# ============================================================================
# Case analysis
# ============================================================================
# Test mode is off in functional operation, so the reset synchronizers are
# in the path and the reset ports act only through them
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional operation: the clock gates follow their
# enables and the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Header vectors, against core_clk
# ============================================================================
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival core_clk]
set header_inputs [get_ports {hdr_in_tdata[*] hdr_in_tvalid hdr_out_tready}]
set header_outputs [get_ports {hdr_out_tdata[*] hdr_out_tvalid hdr_in_tready}]
set_input_delay {*}$outside -max 530 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 470 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs

# ============================================================================
# Configuration ring, against cfg_clk
# ============================================================================
set outside [at_mean_arrival cfg_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_start ring_in_valid ring_out_ready}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_start ring_out_valid ring_in_ready}]
set_input_delay {*}$outside -max 5500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# ============================================================================
# Scan ports
# ============================================================================
# The chains only shift in the shift mode. Here each scan port keeps the
# budget of its chain's clock interface (chain 0 on cfg_clk, chains 1 to 7
# on core_clk), so that every port stays timed.
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 5500 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 5500 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

set outside [at_mean_arrival core_clk]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 530 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 470 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================
# The ring and the core exchange a four-phase handshake: request and
# acknowledge pass two-stage synchronizers, and the command, address and
# data that they qualify are held until the handshake ends. The crossings
# are bounded to one core_clk period, ignoring clock latency, so qualified
# data settle before the synchronized qualifier can sample them. Hold does
# not apply between the asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# ============================================================================
# Asynchronous resets
# ============================================================================
# The reset ports are asserted asynchronously and, with test mode off, reach
# only the clear pins of the two reset synchronizers. Their paths are bounded
# to one core_clk period so that both stages clear within a cycle, and have
# no hold check. The timer may also trace them through the test bypass gate
# into the reset tree, and the same bound then holds there.
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports
