# ----------------------------------------------------------------------------
# flow_stage.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------
include = "signoff/flow_stage.limits.toml"
design  = "design.json"

[files]
synth = "build/flow_stage/1_synth.v"
def   = "build/flow_stage/6_final.def"
gds   = "build/flow_stage/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/flow_stage_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flow_stage_shift.sdc"]

# ============================================================================
# Port budgets of the other mode
# ============================================================================
[[timing.port]]
name      = "hdr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "*_rst_n"
modes    = ["shift"]
input_ns = [0.0, 5.0]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
