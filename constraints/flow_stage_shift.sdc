# ----------------------------------------------------------------------------
# flow_stage_shift.sdc : scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
source constraints/flow_stage_clocks.tcl

# The tester shifts both domains at 100 MHz, each on its own port
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# ============================================================================
# Case analysis
# ============================================================================
# Test mode bypasses the reset synchronizers, so the tester drives the resets
set_case_analysis 1 [get_ports test_mode]

# Shift: every clock gate is open and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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
# Scan chains and resets, against their chain's clock
# ============================================================================
# Scan ports and resets leave half of the 10 ns shift cycle outside the
# block, for the chip's pads, the package and the tester's own timing.
# Chain 0 and cfg_rst_n are on cfg_clk, chains 1 to 7 and core_rst_n on
# core_clk.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival cfg_clk]
set cfg_test_inputs [get_ports {scan_in[0] cfg_rst_n}]
set_input_delay {*}$outside -max 5000 $cfg_test_inputs
set_input_delay {*}$outside -min 0 $cfg_test_inputs
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

set outside [at_mean_arrival core_clk]
set core_test_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] core_rst_n}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 5000 $core_test_inputs
set_input_delay {*}$outside -min 0 $core_test_inputs
set_output_delay {*}$outside -max 5000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# ============================================================================
# Header vectors and ring, against their functional clocks
# ============================================================================
# These ports carry no data while shifting. They keep their functional
# budgets, which are tighter than the tester needs, so that every port
# stays bounded and keeps its hold check here too.
set outside [at_mean_arrival core_clk]
set header_inputs [get_ports {hdr_in_tdata[*] hdr_in_tvalid hdr_out_tready}]
set header_outputs [get_ports {hdr_out_tdata[*] hdr_out_tvalid hdr_in_tready}]
set_input_delay {*}$outside -max 530 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 470 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs

set outside [at_mean_arrival cfg_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_start ring_in_valid ring_out_ready}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_start ring_out_valid ring_in_ready}]
set_input_delay {*}$outside -max 5500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================
# The two chains never mix clocks, so shifting crosses no domain. The
# functional crossings between the asynchronous clocks keep the bound of the
# functional mode, one core_clk period ignoring clock latency, and have no
# hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
