# ==============================================================================
# signoff.mk : sign-off of both levels and the project's own checks
# ==============================================================================

.PHONY: signoff signoff-earlier signoff-lane signoff-top signoff-eco signoff-lane-1-2 signoff-top-1-2 signoff-lane-1-3 signoff-top-1-3
.PHONY: flat-timing lane-clocks layout-lane layout-top
.PHONY: signoff-cases flat-timing-case lane-clocks-case clock-slew-case layout-top-case
.PHONY: netsim-rate-top netsim-rate-top-case

SIGNOFF_DIR  := $(BUILD)/signoff
CHECKS_DIR   ?= $(BUILD)/signoff/checks
SIGNOFF_JOBS ?= $(THREADS)
STA_EXE      ?= sta

# ------------------------------------------------------------------------------
# Whole run
# ------------------------------------------------------------------------------

# Every step runs even when an earlier one fails, so that one run lists all
# that is left. A level passes only with SIGNOFF PASS, not OPEN. The whole
# run builds every level through release 2.0, whose final layouts the
# [frozen] tables of release 3.0 read, lays release 3.0 out from release
# 2.0's sources at the grade's clocks and signs off its lane and top. The
# top's check of levels needs the lane's whole run, so the lane's sign-off
# runs while the tops are laid out. Release 3.0's top is signed off beside
# the project's own checks of its layouts on four threads. The
# configurations of releases 1.0 to 2.0 are signed off by signoff-earlier.
SIGNOFF_STEPS = flat-timing lane-clocks layout-lane layout-top netsim netsim-rate-top

# $(call signoff_tally,STEPS): a line per step, and failure if one failed
signoff_tally = echo; \
	for step in $(1); do \
		if test -e $(FAILED)/$$step.failed; then echo "FAIL  $$step"; else echo "PASS  $$step"; fi; \
	done; \
	! ls $(FAILED)/*.failed > /dev/null 2>&1

# Each whole run keeps the steps that failed in a folder of its own, so
# that signoff-earlier can run beside it on the same build.
signoff: FAILED = $(SIGNOFF_DIR)/failed
signoff-earlier: FAILED = $(SIGNOFF_DIR)/failed_earlier

signoff: views-lane
	@mkdir -p $(FAILED); rm -f $(FAILED)/*.failed; \
	$(MAKE) --no-print-directory power-spare-lane || touch $(FAILED)/power-spare-lane.failed; \
	$(MAKE) --no-print-directory grade-spare-lane || touch $(FAILED)/grade-spare-lane.failed; \
	( $(MAKE) --no-print-directory signoff-lane-3-0 || touch $(FAILED)/signoff-lane-3-0.failed ) & \
	$(MAKE) --no-print-directory power-finish || touch $(FAILED)/power-finish.failed; \
	$(MAKE) --no-print-directory grade-finish || touch $(FAILED)/grade-finish.failed; \
	wait; \
	( $(MAKE) --no-print-directory signoff-top-3-0 || touch $(FAILED)/signoff-top-3-0.failed ) & \
	for step in $(GRADE_STEPS); do \
		$(MAKE) --no-print-directory $$step THREADS=4 || touch $(FAILED)/$$step.failed; \
	done; \
	wait; \
	$(call signoff_tally,power-spare-lane grade-spare-lane power-finish grade-finish signoff-lane-3-0 signoff-top-3-0 $(GRADE_STEPS))

# Releases 1.0 to 2.0 on the layouts that make rebuilds, with their own
# checks beside the sign-off runs. The runs go in two streams, each top
# after the lane whose run its check of levels reads.
EARLIER_FIRST  = signoff-lane signoff-top signoff-eco signoff-lane-2-0 signoff-top-2-0
EARLIER_SECOND = signoff-lane-1-2 signoff-top-1-2 signoff-lane-1-3 signoff-top-1-3
EARLIER_JOBS   ?= 4

signoff-earlier: views-lane
	@mkdir -p $(FAILED); rm -f $(FAILED)/*.failed; \
	$(MAKE) --no-print-directory finish-top || touch $(FAILED)/finish-top.failed; \
	$(MAKE) --no-print-directory eco-finish || touch $(FAILED)/eco-finish.failed; \
	$(MAKE) --no-print-directory spare-finish || touch $(FAILED)/spare-finish.failed; \
	$(MAKE) --no-print-directory metal-finish || touch $(FAILED)/metal-finish.failed; \
	$(MAKE) --no-print-directory power-finish || touch $(FAILED)/power-finish.failed; \
	for stream in "$(EARLIER_FIRST)" "$(EARLIER_SECOND)"; do \
		( for run in $$stream; do \
			$(MAKE) --no-print-directory $$run SIGNOFF_JOBS=$(EARLIER_JOBS) || touch $(FAILED)/$$run.failed; \
		  done ) & \
	done; \
	for step in $(SIGNOFF_STEPS) $(ECO_STEPS) $(SPARE_STEPS) $(METAL_STEPS) $(POWER_STEPS); do \
		$(MAKE) --no-print-directory $$step THREADS=4 || touch $(FAILED)/$$step.failed; \
	done; \
	wait; \
	$(call signoff_tally,finish-top eco-finish spare-finish metal-finish power-finish $(EARLIER_FIRST) $(EARLIER_SECOND) \
		$(SIGNOFF_STEPS) $(ECO_STEPS) $(SPARE_STEPS) $(METAL_STEPS) $(POWER_STEPS))

# ------------------------------------------------------------------------------
# Sign-off command, lane first
# ------------------------------------------------------------------------------

signoff_level = signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) -j $(SIGNOFF_JOBS) \
	> $(SIGNOFF_DIR)/$(1).log 2>&1; tail -n 1 $(SIGNOFF_DIR)/$(1).log; \
	tail -n 1 $(SIGNOFF_DIR)/$(1).log | grep -q "SIGNOFF PASS"

signoff-lane:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_lane)

signoff-top:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank)

# Release 1.1, the change of the routed top, after release 1.0's top.
signoff-eco:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_eco)

# Release 1.2 of both levels, lane first.
signoff-lane-1-2:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_lane_1_2)

signoff-top-1-2:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_1_2)

# Release 1.3 of both levels, lane first.
signoff-lane-1-3:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_lane_1_3)

signoff-top-1-3:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_1_3)

# ------------------------------------------------------------------------------
# Flat timing and the core clock trees
# ------------------------------------------------------------------------------

# Eight routed lanes under the routed top, each mode at both corners, one
# timer session each. The SRAM's typical view stands in at both corners.
FLAT_DIR     = $(CHECKS_DIR)/flat
FLAT_MODES  ?= func_106 func_53 shift
FLAT_RUNS    = $(foreach mode,$(FLAT_MODES),$(mode)_SS $(mode)_FF)
FLAT_TOP     ?= $(TOP_BASE)/6_final.v
FLAT_TOP_RC  ?= $(TOP_BASE)/6_final.spef
FLAT_LANE    ?= $(LANE_BASE)/6_final.v
FLAT_LANE_RC ?= $(LANE_BASE)/6_final.spef
SRAM_VIEW     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

CORE_TREES   = {core_clk core_clk 595 100 {}} {axi_clk axi_clk 595 100 {}}
run_corner   = $(lastword $(subst _, ,$(1)))
run_mode     = $(patsubst %_$(call run_corner,$(1)),%,$(1))

$(FLAT_DIR)/%.txt:
	mkdir -p $(FLAT_DIR)
	FLAT_MODE=$(call run_mode,$*) FLAT_CORNER=$(call run_corner,$*) FLAT_OUT=$(FLAT_DIR) \
	FLAT_LIBS="$(call corner_libs,$(call run_corner,$*)) $(SRAM_VIEW)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP) FLAT_TOP_SPEF=$(FLAT_TOP_RC) \
	FLAT_LANE_NETLIST=$(FLAT_LANE) FLAT_LANE_SPEF=$(FLAT_LANE_RC) \
	CLOCK_TREES='$(if $(filter shift,$(call run_mode,$*)),,$(CORE_TREES))' \
	$(STA_EXE) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || true

flat-timing:
	rm -rf $(FLAT_DIR)
	-$(MAKE) --no-print-directory -j $(THREADS) $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).txt)
	status=0; \
	tclsh scripts/check_table.tcl timing $(FLAT_DIR) $(FLAT_RUNS) || status=1; \
	tclsh scripts/check_table.tcl clocks $(FLAT_DIR) $(FLAT_RUNS) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Lane word clock trees
# ------------------------------------------------------------------------------

# Measured on the routed lane from its own pins, through the rate mux. The
# mux's own flops stand before it and are left out.
LANE_CLOCK_DIR   = $(CHECKS_DIR)/lane_clocks
LANE_CLOCK_RUNS  = $(FLAT_RUNS)
LANE_CLOCK_SDC  ?=
WORD_TREES_func_106 = {rxclk_f rxclk_f 350 80 u_clock.u_switch.*}
WORD_TREES_func_53  = {rxclk_h rxclk_h 350 80 u_clock.u_switch.*}
WORD_TREES_func_112 = $(WORD_TREES_func_106)
WORD_TREES_func_56  = $(WORD_TREES_func_53)

$(LANE_CLOCK_DIR)/%.clocks.txt:
	mkdir -p $(LANE_CLOCK_DIR)
	CLOCK_MODE=$(call run_mode,$*) CLOCK_CORNER=$(call run_corner,$*) CLOCK_OUT=$(LANE_CLOCK_DIR) \
	CLOCK_LIBS="$(call corner_libs,$(call run_corner,$*))" \
	CLOCK_NETLIST=$(FLAT_LANE) CLOCK_SPEF=$(FLAT_LANE_RC) CLOCK_SDC=$(LANE_CLOCK_SDC) \
	CLOCK_TREES='$(WORD_TREES_$(call run_mode,$*))' \
	$(STA_EXE) -no_splash -exit scripts/lane_clocks.tcl > $(LANE_CLOCK_DIR)/$*.log 2>&1 || true

lane-clocks:
	rm -rf $(LANE_CLOCK_DIR)
	-$(MAKE) --no-print-directory -j $(THREADS) $(foreach run,$(LANE_CLOCK_RUNS),$(LANE_CLOCK_DIR)/$(run).clocks.txt)
	tclsh scripts/check_table.tcl clocks $(LANE_CLOCK_DIR) $(LANE_CLOCK_RUNS)

# ------------------------------------------------------------------------------
# Routed layouts against the floorplan
# ------------------------------------------------------------------------------

TECH_LEF     = --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LAYOUT_LANE_LEF ?= $(LANE_BASE)/redshank_lane.lef
TOP_LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEFS) --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	--lef $(LAYOUT_LANE_LEF)
LAYOUT_TOP_DEF  ?= $(TOP_DIR)/def/6_final.def
LAYOUT_LANE_DEF ?= $(LANE_DIR)/def/6_final.def

layout-lane:
	scripts/check_floorplan lane $(LAYOUT_LANE_DEF) --routed --config flow/lane/config.mk $(CELL_LEFS)

layout-top:
	scripts/check_floorplan top $(LAYOUT_TOP_DEF) --routed --config flow/top/config.mk $(TOP_LAYOUT_LEFS)

# ------------------------------------------------------------------------------
# Rate switches in all eight lanes of the top netlist
# ------------------------------------------------------------------------------

# The routed lane netlist under the routed top, each lane with its own
# clocks, traffic and switch schedule, counts read through the AXI port.
# The lane run (netsim-rate-lane-final) stays the quick one.
RATE_TOP_NETLIST  ?= $(NETSIM_TOP_FINAL)
RATE_LANE_NETLIST ?= $(NETSIM_LANE_FINAL)
RATE_TOP_SWITCHES ?= 20
RATE_TOP_LANES    ?= ff
RATE_TOP_BENCH     = $(NETSIM_BENCH_MODEL) tests/netsim/top_rate_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAM)
rate_top_options   = $(NETSIM_NETLIST) $(NETSIM_RANDOM_START) +switches=$(1) +switch_lanes=$(2)

netsim-rate-top: $(NETSIM_CELLS) $(RATE_TOP_NETLIST) $(RATE_LANE_NETLIST)
	mkdir -p $(NETSIM_DIR)
	$(call netsim_run,top_rate_tb,$(RATE_TOP_BENCH) $(RATE_LANE_NETLIST) $(RATE_TOP_NETLIST),$(NETSIM_DIR)/rate_top_final.log,$(call rate_top_options,$(RATE_TOP_SWITCHES),$(RATE_TOP_LANES)))

# ------------------------------------------------------------------------------
# Each check must fail on a bad input
# ------------------------------------------------------------------------------

CASE_DIR    ?= $(BUILD)/signoff/cases

# Lane capacitances read ten times too large, as from a unit slip in the
# extraction, must give negative slack.
flat-timing-case:
	rm -rf $(CASE_DIR)/flat
	mkdir -p $(CASE_DIR)/flat
	tests/cases/flat_timing/scale_capacitance $(FLAT_LANE_RC) $(CASE_DIR)/flat/lane.spef
	-$(MAKE) --no-print-directory FLAT_DIR=$(CASE_DIR)/flat FLAT_LANE_RC=$(CASE_DIR)/flat/lane.spef \
		$(CASE_DIR)/flat/func_106_SS.txt
	! tclsh scripts/check_table.tcl timing $(CASE_DIR)/flat func_106_SS > $(CASE_DIR)/flat.log
	grep -q "^func_106 *SS *setup .*FAIL" $(CASE_DIR)/flat.log
	@echo "flat timing rejects a lane read with ten times its capacitance"

# A lane tree of RVT buffers misses the insertion limit.
lane-clocks-case:
	rm -rf $(CASE_DIR)/lane_clocks
	mkdir -p $(CASE_DIR)/lane_clocks
	tests/cases/clock_trees/rvt_clock_buffers $(FLAT_LANE) $(CASE_DIR)/lane_clocks/lane.v
	-$(MAKE) --no-print-directory LANE_CLOCK_DIR=$(CASE_DIR)/lane_clocks FLAT_LANE=$(CASE_DIR)/lane_clocks/lane.v \
		$(CASE_DIR)/lane_clocks/func_106_SS.clocks.txt
	! tclsh scripts/check_table.tcl clocks $(CASE_DIR)/lane_clocks func_106_SS > $(CASE_DIR)/lane_clocks.log
	grep -q "^func_106 *SS *rxclk_f .*FAIL" $(CASE_DIR)/lane_clocks.log
	@echo "clock tree check rejects a lane tree of RVT buffers"

# A clock slew limit that no tree meets must be reported at the tree's pins.
clock-slew-case:
	rm -rf $(CASE_DIR)/clock_slew
	-$(MAKE) --no-print-directory LANE_CLOCK_DIR=$(CASE_DIR)/clock_slew \
		LANE_CLOCK_SDC=tests/cases/clock_trees/clock_slew_limit.sdc $(CASE_DIR)/clock_slew/func_106_SS.clocks.txt
	! tclsh scripts/check_table.tcl clocks $(CASE_DIR)/clock_slew func_106_SS > $(CASE_DIR)/clock_slew.log
	grep -q "^func_106 *SS *rxclk_f .*slew.*FAIL" $(CASE_DIR)/clock_slew.log
	@echo "clock tree check rejects a clock slew over the SDC's limit"

# A signal wire laid into the M7 reservation.
layout-top-case:
	mkdir -p $(CASE_DIR)
	tests/cases/check_floorplan/wire_in_reservation $(LAYOUT_TOP_DEF) $(CASE_DIR)/wire_in_reservation.def
	! $(MAKE) --no-print-directory layout-top LAYOUT_TOP_DEF=$(CASE_DIR)/wire_in_reservation.def \
		> $(CASE_DIR)/layout_top.log 2>&1
	grep -q "^FAIL  no signal wire in the M7 reservation" $(CASE_DIR)/layout_top.log
	@echo "layout check rejects a signal wire in the M7 reservation"

# Each half of the top rate run must fail on its own: the mux enables of
# every lane on the rising edge, then lane 5's SYM_ERR read one too high.
# One switch per lane is enough for both.
RATE_TOP_CASE_LANE = $(NETSIM_DIR)/rate_top_case_lane.v

netsim-rate-top-case: $(NETSIM_CELLS) $(RATE_TOP_NETLIST) $(RATE_LANE_NETLIST)
	mkdir -p $(NETSIM_DIR)
	tests/cases/netsim/rising_enable $(RATE_LANE_NETLIST) $(RATE_TOP_CASE_LANE)
	$(call netsim_refute,top_rate_tb,$(RATE_TOP_BENCH) $(RATE_TOP_CASE_LANE) $(RATE_TOP_NETLIST),$(NETSIM_DIR)/rate_top_pulse_case.log,$(call rate_top_options,1,ff))
	grep -q "^MISMATCH.* phase of .* at the rate mux output" $(NETSIM_DIR)/rate_top_pulse_case.log
	$(call netsim_refute,top_rate_tb,$(RATE_TOP_BENCH) $(RATE_LANE_NETLIST) $(RATE_TOP_NETLIST),$(NETSIM_DIR)/rate_top_count_case.log,$(call rate_top_options,1,ff) +bad_count_lane=5)
	grep -q "^MISMATCH.*lane 5 .*snapshot matches no word boundary" $(NETSIM_DIR)/rate_top_count_case.log
	@echo "top rate run rejects rising-edge mux enables and a miscounted SYM_ERR"

signoff-cases: flat-timing-case lane-clocks-case clock-slew-case layout-top-case netsim-rate-top-case
