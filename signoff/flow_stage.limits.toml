# flow_stage: the specification's limits

kind  = "block"
kit   = "asap7"

# Ceiling on the synthesized netlist, twice the planned 49,000 placed
# instances, so that synthesis settings alone cannot fail the size check.
# The planned size itself is held by the project's own count.
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM macro draws 1.5 mW on top of its model's power at the workload
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64  = 1.5
macro_mw.fakeram7_64x256    = 1.5

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Ports

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "hdr_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Outline, frozen with the RTL at 52% starting utilization

[[goal]]
figure = "die_area_um2"
max    = 28985

# Performance

[[goal]]
figure = "bench_vectors_per_cycle"
min    = 0.99

[[goal]]
figure = "bench_max_idle_latency_cycles"
max    = 12

[[goal]]
figure = "bench_max_flow_interval_cycles"
max    = 5
