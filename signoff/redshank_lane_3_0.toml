# ==============================================================================
# redshank_lane_3_0.toml : sign-off of release 3.0's lane
# ==============================================================================

include = "signoff/redshank_lane_3_0.limits.toml"
design  = "designs/redshank_lane_3_0.json"

# core_clk and axi_clk come from one PLL at 2:1, rising edges aligned.
related_clocks = [["core_clk", "axi_clk"]]

# The build folders can be pointed elsewhere with -D build=DIR -D power=DIR
# -D release=DIR.
[vars]
build   = "build/flow_lane_grade_spare"
power   = "build/flow_lane_grade"
release = "build/flow_lane_power_spare"

# The reference for equivalence is the synthesis of release 3.0's RTL at the
# grade's clocks.
[files]
synth = "$power/synth/redshank_lane.v"
def   = "$build/def/6_final.def"
gds   = "$build/results/asap7/lane/base/6_final.gds"

# ------------------------------------------------------------------------------
# Release 2.0's layout
# ------------------------------------------------------------------------------

# Release 3.0 is placed and routed anew from its own RTL. It stays a
# drop-in for release 2.0's lane, so the ports, their pins and order, and
# the outline are kept.
[frozen]
start = "$release/def/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func_112"
sdc  = ["constraints/lane/func_112.sdc"]

[[mode]]
name = "func_56"
sdc  = ["constraints/lane/func_56.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane/shift.sdc"]

# ------------------------------------------------------------------------------
# Lane budgets toward the top
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["csr_sel", "csr_write", "csr_addr", "csr_wdata"]
modes      = ["func_112", "func_56"]
input_pct  = [0.0, 70.0]

[[timing.port]]
name       = ["csr_rdata", "csr_ack", "csr_err"]
modes      = ["func_112", "func_56"]
output_pct = [0.0, 70.0]

[[timing.port]]
name       = ["smp_data", "smp_valid"]
modes      = ["func_112", "func_56"]
output_pct = [0.0, 60.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The rate mux's requests. Each first stage of the mux's synchronizers takes
# the other side's enable, gated by the select: the applied rate, forced low
# by the reset delay chain during rx_rst_n. An enable changes only during a
# switch and the select only between switches, so each first stage sees one
# change at a time, and the RATE netlist simulation checks every switch. The
# word domain takes each enable back through a synchronizer of its own,
# which ends a switch. The reset delay chain's output reaches the rxclk_h
# request through the select.
[[crossing]]
scheme = "other"
from   = ["u_clock.u_rate_reset.stage"]
to     = ["u_clock.u_switch.sync_h"]
reason = "rate mux request, whose inputs change one at a time a switch apart"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock.u_switch.enable_f", "u_clock.u_switch.enable_h"]
gated_by = ["u_control.rate_applied", "u_clock.u_rate_reset.stage"]
reason   = "rate mux enables, into the other side's request and the word domain's switch synchronizers"

# Each reset port reaches only the registers that it clears at once: the
# stages of the reset synchronizers and of the rate mux's reset chain. What
# a synchronizer's output reaches through logic is checked by the project's
# reset reach check, which passes only registers that the reset clears in
# the synchronizer's own clock, and synchronizer first stages.
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "core_rst_n", "axi_rst_n"]
to     = ["u_rx_reset_*.stage", "u_core_reset_*.stage", "u_axi_reset.stage", "u_clock.u_rate_reset.stage"]
modes  = ["func_112", "func_56"]
reason = "reset ports, asserted at once into the registers that they clear, and released by the reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_control.in_reset", "u_fifo.read_flag", "u_fifo.write_flag"]
modes  = ["func_112", "func_56"]
reason = "one side's reset flag, released on the other side by a reset synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo.write_gray"]
gated_by = ["u_fifo.read_waiting"]
reason   = "sample FIFO write pointer in Gray code, one synchronizer a bit"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regs.load_request", "u_regs.command_request", "u_control.load_busy",
            "u_control.command_busy", "u_control.switch_busy", "u_reference.locked_status",
            "u_control.rate_applied"]
gated_by = ["u_regs.rx_waiting", "u_regs.u_rx_reset_sync.second", "u_clock.u_switch.enable_f", "u_clock.u_switch.enable_h",
            "u_clock.u_rate_reset.stage"]
reason   = "handshake request and busy levels, lock and rate status; the applied rate also selects the rate mux, with each side's enable; the register file's synchronizers clear from its synchronized receive reset"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].entry_word"]
reason = "sample FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.load_data", "u_regs.command_data"]
reason = "control and command words, held from the request until its busy level returns"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.*.snapshot", "u_stats.g_class[*].*.snapshot"]
reason = "snapshot registers, read only while no command is in progress; their clocks run only in a command, so a reset leaves them as they were, and they read as 0 from a receive reset until the receive side has taken a SNAPSHOT"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# CTRL keeps bits 13:8 and 2:0 and CMD bits 1:0. The other write data bits of
# the register bus are reserved, read as 0 and are not stored.
[[allow]]
what   = "unread_input"
names  = ["csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]",
          "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]",
          "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "reserved bits of the register bus write data, which no lane register stores"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"

# ------------------------------------------------------------------------------
# Goals beyond the locked limits
# ------------------------------------------------------------------------------

# The trigger follows the word that it flags within five word clocks, in
# every bench run that prints the figure.
[[goal]]
figure = "bench_max_lane_trigger_latency"
max    = 5

# Power at the typical corner on the workload at the grade's clocks:
# release 2.0's goal scaled by the word clock's frequency (specification,
# section 13.10).
[[goal]]
figure = "power_mw"
max    = 14.93
