# ----------------------------------------------------------------------------
# reset_paths_no_retime.sdc : clocks, test mode and reset bounds
# ----------------------------------------------------------------------------

source constraints/flow_stage_clocks.tcl

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_case_analysis 0 [get_ports test_mode]

set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports
