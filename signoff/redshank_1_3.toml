# ==============================================================================
# redshank_1_3.toml : sign-off of release 1.3's top, a metal-only change
# ==============================================================================

include = "signoff/redshank.limits.toml"
design  = "designs/redshank_1_3.json"

# core_clk and axi_clk come from one PLL at 2:1, rising edges aligned.
related_clocks = [["core_clk", "axi_clk"]]

# The build folders can be pointed elsewhere with -D build=DIR -D lane=DIR
# -D start=DIR -D metal=DIR, and the lane's sign-off run with -D lane_run=DIR.
[vars]
build    = "build/flow_metal"
start    = "build/flow_spare"
lane     = "build/flow_lane_metal"
metal    = "build/metal"
lane_run = "build/signoff/redshank_lane_1_3"

# The reference for equivalence is the synthesis of release 1.3's RTL.
[files]
synth = "$metal/synth_top/redshank.v"
def   = "$build/def/6_final.def"
gds   = "$build/results/asap7/top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Release 1.2's layout
# ------------------------------------------------------------------------------

# Release 1.3 changes metal and vias only: every cell of release 1.2's top,
# spares and fill included, stays as it is, and so do the ports, pins,
# outline and clock trees. The change's nets reach the spares' M1 pins
# through new V1 vias and are routed up to M7; V7 and M8, the top's upper
# grid, stay as they are.
[frozen]
start  = "$start/def/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func_106"
sdc  = ["constraints/top/func_106.sdc"]

[[mode]]
name = "func_53"
sdc  = ["constraints/top/func_53.sdc"]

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
modes  = ["func_106", "func_53"]
reason = "reset ports, asserted at once and released by the top's reset synchronizers"

# Each lane releases its resets through its own synchronizers, which the
# lane's sign-off checks. The top sees only the lane's pins.
[[crossing]]
scheme = "other"
from   = ["rx_rst_n_*", "core_rst_n", "axi_rst_n"]
to     = ["u_lane_*.rx_rst_n", "u_lane_*.core_rst_n", "u_lane_*.axi_rst_n"]
modes  = ["func_106", "func_53"]
reason = "reset ports into the lanes, whose own reset synchronizers release them"

# In the functional modes scan_en is 0, so the scan inputs of the first
# flops of each chain, in lane 0, are read by no register that captures.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane_0.scan_in"]
modes  = ["func_106", "func_53"]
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

# Size of the change, derived in the release notes of 1.3: no cell added,
# removed, resized or moved. Nets rerouted are bounded at twice the 53 of
# run metal_change_01: 11 whose pins the change moved, and 42 neighbours
# that the router took up again.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 106

# The trigger follows the word that it flags within five word clocks, in
# every bench run that prints the figure.
[[goal]]
figure = "bench_max_lane_trigger_latency"
max    = 5
