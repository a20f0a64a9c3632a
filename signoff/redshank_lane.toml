# ==============================================================================
# redshank_lane.toml : sign-off configuration of the lane partition
# ==============================================================================

include = "signoff/redshank_lane.limits.toml"
design  = "designs/redshank_lane.json"

# core_clk and axi_clk come from one PLL at 2:1, rising edges aligned.
related_clocks = [["core_clk", "axi_clk"]]

# The build folder can be pointed elsewhere with -D build=DIR.
[vars]
build = "build/flow_lane"

[files]
synth = "$build/synth/redshank_lane.v"
def   = "$build/def/6_final.def"
gds   = "$build/results/asap7/lane/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func_106"
sdc  = ["constraints/lane/func_106.sdc"]

[[mode]]
name = "func_53"
sdc  = ["constraints/lane/func_53.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane/shift.sdc"]

# ------------------------------------------------------------------------------
# Lane budgets toward the top
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["csr_sel", "csr_write", "csr_addr", "csr_wdata"]
modes      = ["func_106", "func_53"]
input_pct  = [0.0, 70.0]

[[timing.port]]
name       = ["csr_rdata", "csr_ack", "csr_err"]
modes      = ["func_106", "func_53"]
output_pct = [0.0, 70.0]

[[timing.port]]
name       = ["smp_data", "smp_valid"]
modes      = ["func_106", "func_53"]
output_pct = [0.0, 60.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"
