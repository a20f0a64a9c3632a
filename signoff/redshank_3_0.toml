# ==============================================================================
# redshank_3_0.toml : sign-off of release 3.0's top
# ==============================================================================

include = "signoff/redshank_3_0.limits.toml"
design  = "designs/redshank_3_0.json"

# core_clk and axi_clk come from one PLL at 2:1, rising edges aligned.
related_clocks = [["core_clk", "axi_clk"]]

# The build folders can be pointed elsewhere with -D build=DIR -D lane=DIR
# -D release=DIR, and the lane's sign-off run with -D lane_run=DIR.
[vars]
build    = "build/flow_grade_spare"
release  = "build/flow_power_spare"
lane     = "build/flow_lane_grade_spare"
power    = "build/flow_grade"
lane_run = "build/signoff/redshank_lane_3_0"

# The reference for equivalence is the synthesis of release 3.0's RTL at the
# grade's clocks.
[files]
synth = "$power/synth/redshank.v"
def   = "$build/def/6_final.def"
gds   = "$build/results/asap7/top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Release 2.0's layout
# ------------------------------------------------------------------------------

# Release 3.0 is placed and routed anew from its own RTL. It stays a
# drop-in for release 2.0's top, so the ports, their pins and order, and
# the outline are kept.
[frozen]
start = "$release/def/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func_112"
sdc  = ["constraints/top/func_112.sdc"]

[[mode]]
name = "func_56"
sdc  = ["constraints/top/func_56.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit ships a typical view only, and a model with other ports.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name   = "redshank_lane"
lef    = "$lane/results/asap7/lane/base/redshank_lane.lef"
gds    = "$lane/results/asap7/lane/base/6_final.gds"
lib    = { slow = "$lane/views/redshank_lane_SS.lib", typical = "$lane/views/redshank_lane_TT.lib", fast = "$lane/views/redshank_lane_FF.lib" }
report = "$lane_run/report.json"

# ------------------------------------------------------------------------------
# Budgets in shift
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
to     = ["u_core_reset.stage", "u_axi_reset.stage"]
modes  = ["func_112", "func_56"]
reason = "reset ports, asserted at once and released by the top's reset synchronizers"

# Each lane releases its resets through its own synchronizers, which the
# lane's sign-off checks. The top sees only the lane's pins.
[[crossing]]
scheme = "other"
from   = ["rx_rst_n_*", "core_rst_n", "axi_rst_n"]
to     = ["u_lane_*.rx_rst_n", "u_lane_*.core_rst_n", "u_lane_*.axi_rst_n"]
modes  = ["func_112", "func_56"]
reason = "reset ports into the lanes, whose own reset synchronizers release them"

# In the functional modes scan_en is 0, so the scan inputs of the first
# flops of each chain, in lane 0, are read by no register that captures.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane_0.scan_in"]
modes  = ["func_112", "func_56"]
reason = "scan chain inputs, idle while scan_en holds every scan flop on its data input"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Each chain passes a lockup latch behind each lane, so that the next lane's
# first flop, whose scan clock may come earlier, still takes the old bit.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between the lanes' chain segments"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_lane_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in, and the chains stitched through the lanes with lockup latches, during layout"

# ------------------------------------------------------------------------------
# Goals beyond the locked limits
# ------------------------------------------------------------------------------

# Power at the typical corner on the workload at the grade's clocks:
# release 2.0's goal with the lanes scaled by the word clock's frequency,
# the top's own logic by the core clock's, and the SRAMs' added power and
# leakage as they were (specification, section 13.10).
[[goal]]
figure = "power_mw"
max    = 242.0
