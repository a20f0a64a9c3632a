# ==============================================================================
# redshank_eco.toml : sign-off of release 1.1, the changed top
# ==============================================================================

include = "signoff/redshank.limits.toml"
design  = "designs/redshank_eco.json"

# core_clk and axi_clk come from one PLL at 2:1, rising edges aligned.
related_clocks = [["core_clk", "axi_clk"]]

# The build folders can be pointed elsewhere with -D build=DIR -D lane=DIR
# -D start=DIR -D eco=DIR.
[vars]
build = "build/flow_eco"
start = "build/flow_top"
lane  = "build/flow_lane"
eco   = "build/eco"

# The reference for equivalence is the synthesis of the patched RTL.
[files]
synth = "$eco/synth/redshank.v"
def   = "$build/def/6_final.def"
gds   = "$build/results/asap7/top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Release 1.0's layout
# ------------------------------------------------------------------------------

# The change starts from release 1.0's final database, and chip integration
# keeps its ports, pins, outline and placement.
[frozen]
start  = "$start/def/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_16501_",         # HIST_CTRL command check, into the answer, clear and run registers: 0x5 is now accepted
  "_22049_",         # ID read data bit 0 into access_rdata[0]: the revision is 0x01
  "hold25237",       # hold buffers on the old path of access_rdata[0]
  "hold25238",
  "hold25239",
  "hold25240",
  "_22582_",         # START load enable of HIST_COUNT: START with CLEAR loads it too
  "_25045_",         # next state of RUNNING and DONE: the run of START with CLEAR starts at the end of the clear
  "_25047_",
  "_25048_",
  "_25052_",
  "_25054_",
  "load_slew20337",  # slew buffers on the old next-state logic of RUNNING and DONE
  "load_slew21882",
]
reason = "gates and buffers of the next-state logic that the change rewrites (HIST_CTRL command check, START load, RUNNING and DONE, ID bit 0); the update of the netlist removes them because no register reads them any more"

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
name = "redshank_lane"
lef  = "$lane/results/asap7/lane/base/redshank_lane.lef"
gds  = "$lane/results/asap7/lane/base/6_final.gds"
lib  = { slow = "$lane/views/redshank_lane_SS.lib", typical = "$lane/views/redshank_lane_TT.lib", fast = "$lane/views/redshank_lane_FF.lib" }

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

# Size of the change, derived in the release notes of 1.1: the new register
# and the logic of the registers whose next state changes, and no moved cell.
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

# The trigger follows the word that it flags within five word clocks, in
# every bench run that prints the figure.
[[goal]]
figure = "bench_max_lane_trigger_latency"
max    = 5
