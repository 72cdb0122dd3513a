# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the block at the slow corner
# ----------------------------------------------------------------------------
source $env(TECH_DIR)/cells.tcl
set out $env(SYNTH_OUT)

set_thread_count $env(THREADS)

# Libraries: LVT and RVT at SS, macros last (the first sets ps and fF)
foreach lib [concat $tech_slow_libs $tech_macro_libs] {
  read_liberty $lib
}
set_dont_use $tech_dont_use_synthesis
set_tie_cells -high $tech_tie_high -low $tech_tie_low -per_port

# Wires as the layout sees them
read_lef [concat $tech_lef $tech_cell_lefs $tech_macro_lefs]
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Register policy for the RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by module for the counts, and optimised across modules.
# The synchronizers keep their borders, so that the reset bypass stays a
# gate of its own that case analysis on test_mode cuts.
set_keep_hierarchy -all -across
set_keep_hierarchy {*}$env(SYNTH_KEEP_MODULES)

# Sources and constraints. The constraints take the core_clk period and
# the uncertainty from the clock file, which this script reads too.
source $env(CLOCK_FILE)
read_rtl -top $env(TOP) -parameter ALU_COUNT=$env(ALU_COUNT) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_CONSTRAINTS)

# Port budgets count from the registers' mean clock arrival, as at sign-off,
# not from the clock source. A zero network latency stops the tree estimate
# from taking the tree's depth out of every port path.
set_clock_latency 0 [all_clocks]

# Synthesis leaves the placement reserve of the main clock on top of the
# constraints' setup uncertainty. The reports count without it.
set_clock_uncertainty -setup [expr {$setup_uncertainty + $env(SYNTH_RESERVE_PS)}] [get_clocks $env(SYNTH_RESERVE_CLOCK)]

synthesize -stages $env(SYNTH_STAGES)

# Reports
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $env(SYNTH_RESERVE_CLOCK)]
report_results > $out/1_synth_results.rpt
report_cell_usage > $out/1_synth_usage.rpt
report_checks -path_count 10 -format full > $out/1_synth_paths.rpt
report_estimate -path_count 4 > $out/1_synth_estimate.rpt
report_self_check > $out/1_synth_self_check.rpt
write_register_record $out/1_synth_registers.tsv

write_netlist -flat -paths $env(SYNTH_NETLIST)
