# ==============================================================================
# grade.mk : release 3.0, release 2.0's function at a faster speed grade
# ==============================================================================

.PHONY: grade-sources grade-lane grade-top grade-finish

# Release 3.0 runs the lanes at up to 56.25 GBd and the core at 1.2 GHz
# (specification, section 13). It takes release 2.0's sources with two
# patches: the bench's clock periods and what they give, and the RTL's
# synchronizing flops where a reset is read as data (specification, section
# 13.11). Both levels are laid out anew by the stages of release 1.0 at the
# grade's clocks, in a make of their own on the release's folders, settings
# and constraints.
GRADE_PATCHES   := $(wildcard eco/release_3_0*.patch)
GRADE_DIR       := $(BUILD)/grade
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_LANE_DIR  := $(BUILD)/flow_lane_grade
GRADE_LANE_BASE := $(GRADE_LANE_DIR)/results/asap7/lane/base
GRADE_TOP_DIR   := $(BUILD)/flow_grade
GRADE_TOP_BASE  := $(GRADE_TOP_DIR)/results/asap7/top/base

GRADE_SOURCES_KEY := $(call chain_key,$(POWER_SOURCES_KEY),$(GRADE_PATCHES))

# The grade's clocks, and release 2.0's constraints that take their periods.
GRADE_LANE_SDC  := constraints/lane/flow_3_0.sdc
GRADE_LANE_SDCS := $(GRADE_LANE_SDC) $(addprefix constraints/lane/,clocks_3_0.sdc scan_clock.sdc variation.sdc drive.sdc \
                   io.sdc crossings.sdc)
GRADE_TOP_SDC   := constraints/top/flow_3_0.sdc
GRADE_TOP_SDCS  := $(GRADE_TOP_SDC) $(addprefix constraints/top/,clocks_3_0.sdc scan_clock.sdc variation.sdc drive.sdc \
                   io.sdc crossings.sdc)

GRADE_LEVELS = LANE_DIR=$(GRADE_LANE_DIR) LANE_RTL_DIR=$(GRADE_SRC) 'LANE_EXTRA=flow/lane/power.mk flow/lane/grade.mk' \
               LANE_SDC=$(GRADE_LANE_SDC) 'LANE_SDCS=$(GRADE_LANE_SDCS)' \
               TOP_DIR=$(GRADE_TOP_DIR) TOP_RTL_DIR=$(GRADE_SRC) 'TOP_EXTRA=flow/top/power.mk flow/top/grade.mk' \
               TOP_SDC=$(GRADE_TOP_SDC) 'TOP_SDCS=$(GRADE_TOP_SDCS)' SPARE_RELEASE=grade SPARE_INVENTORY=3_0
grade_make   = $(MAKE) --no-print-directory $(1) $(GRADE_LEVELS) $(2)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

$(GRADE_DIR)/stamps/sources.$(GRADE_SOURCES_KEY): | $(POWER_DIR)/stamps/sources.$(POWER_SOURCES_KEY)
	rm -f $(GRADE_DIR)/stamps/sources.*
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC) $(GRADE_DIR)/stamps
	cp -r $(POWER_SRC)/. $(GRADE_SRC)/
	$(foreach patch,$(GRADE_PATCHES),patch -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $(patch) &&) true
	touch $@

grade-sources: $(GRADE_DIR)/stamps/sources.$(GRADE_SOURCES_KEY)

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# As in release 2.0, the top is laid out against the lane before its spares
# and takes the lane with its spares in its own spare stage. The top's key
# is the content of the lane's views. GRADE_TOP_LANE may name another lane
# for a trial of the top.
GRADE_SPARE_LANE_DIR := $(BUILD)/flow_lane_grade_spare
GRADE_SPARE_TOP_DIR  := $(BUILD)/flow_grade_spare
GRADE_TOP_LANE       ?= $(GRADE_LANE_DIR)
GRADE_TOP_LANE_FILES  = $(addprefix $(GRADE_TOP_LANE)/,results/asap7/lane/base/redshank_lane.lef \
                        results/asap7/lane/base/6_final.gds views/redshank_lane.v \
                        $(foreach corner,SS TT FF,views/redshank_lane_$(corner).lib))
GRADE_TOP_VARS        = TOP_LANE_DIR=$(GRADE_TOP_LANE) TOP_LANE_READY= \
                        'TOP_LANE_KEY=$$(call content_key,$(GRADE_TOP_LANE_FILES))'

# Each stage of either level, as grade-STAGE-LEVEL (grade-place-lane, say).
grade-%-lane: grade-sources
	$(call grade_make,$(patsubst grade-%,%,$@))

grade-%-top: grade-sources
	$(call grade_make,$(patsubst grade-%,%,$@),$(GRADE_TOP_VARS))

grade-lane: grade-sources
	$(call grade_make,views-lane)

grade-spare-lane: grade-lane
	$(call grade_make,power-spare-lane-stages)

grade-top: grade-lane
	$(call grade_make,finish-top,$(GRADE_TOP_VARS))

grade-spare-top: grade-spare-lane grade-top
	$(call grade_make,power-spare-top-stages,$(GRADE_TOP_VARS))

grade-finish: grade-spare-top

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# The worst setup paths of a stage by unit, as grade-path-classes-lane or
# grade-path-classes-top with CLASS_STAGE (3_place, 4_cts, 5_1_grt or 6_final).
CLASS_STAGE ?= 3_place
CLASS_SLACK ?= 50
class_vars   = RUN_SCRIPT=$(REPO)/flow/scripts/path_classes.tcl RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE) \
               CLASS_STAGE=$(CLASS_STAGE) CLASS_SLACK=$(CLASS_SLACK) CLASS_OUT=$(1)/classes_$(CLASS_STAGE).txt

.PHONY: path-classes-lane path-classes-top

path-classes-lane:
	$(call lane_orfs,run,$(call class_vars,$(LANE_DIR)/reports/asap7/lane/base))

path-classes-top:
	$(call top_orfs,run,$(call class_vars,$(TOP_DIR)/reports/asap7/top/base))

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

.PHONY: signoff-lane-3-0 signoff-top-3-0

signoff-lane-3-0:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_lane_3_0)

signoff-top-3-0:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_3_0)

# ------------------------------------------------------------------------------
# Own checks on release 3.0's layouts
# ------------------------------------------------------------------------------

# The checks of release 2.0, pointed at release 3.0's final lane and top,
# spares included, in the grade's modes. The netlist benches are release
# 3.0's, on the grade's clocks, and the top's rate run is made once more
# with release 2.0's benches at release 2.0's clocks.
GRADE_CHECK_DIR   := $(BUILD)/signoff/checks_grade
GRADE_NETSIM_DIR  := $(BUILD)/netsim_grade
GRADE_FINAL_LANE  := $(GRADE_SPARE_LANE_DIR)/results/asap7/lane/base
GRADE_FINAL_TOP   := $(GRADE_SPARE_TOP_DIR)/results/asap7/top/base
GRADE_LANE_FINAL  := $(GRADE_FINAL_LANE)/6_final.v
GRADE_TOP_FINAL   := $(GRADE_FINAL_TOP)/6_final.v
GRADE_BENCH       := $(addprefix $(GRADE_SRC)/,$(NETSIM_BENCH_MODEL))
GRADE_MODES       := func_112 func_56 shift
GRADE_NETLISTS     = NETSIM_DIR=$(GRADE_NETSIM_DIR) NETSIM_LANE_FINAL=$(GRADE_LANE_FINAL) \
                     NETSIM_TOP_FINAL=$(GRADE_TOP_FINAL) NETSIM_SCAN_SPARES="--spares 'spare_g*'"
GRADE_STEPS        = grade-spares grade-views grade-flat-timing grade-lane-clocks grade-layout-lane \
                     grade-layout-top grade-netsim-scan grade-netsim-reset grade-netsim-rate-top \
                     grade-netsim-rate-top-2-0 grade-netsim-latency grade-trigger grade-view-changes-case grade-views-case \
                     grade-reset-reach grade-reset-reach-case grade-gating-case grade-m7-case

.PHONY: grade-spares grade-inventory grade-views grade-flat-timing grade-lane-clocks grade-layout-lane
.PHONY: grade-layout-top grade-netsim-scan grade-netsim-reset grade-netsim-rate-top grade-netsim-rate-top-2-0
.PHONY: grade-netsim-latency grade-checks grade-views-case

grade-spares:
	$(call grade_make,power-spare-check,$(GRADE_TOP_VARS))

grade-inventory:
	$(call grade_make,power-spare-inventory,$(GRADE_TOP_VARS))

# The lane is a drop-in for release 2.0's: its abstract, pins, directions
# and timing arcs must be the same. Its port timing and pin capacitances
# are listed against release 2.0's, not bounded, since the top is laid out
# and signed off with release 3.0's views and flat timing times the pair.
# smp_valid is the sample FIFO's valid register in release 3.0
# (Redshank-ED Design Specification, section 13.11), so its combinational
# arc from test_mode, which chose the reset that gated it, must be gone.
GRADE_VIEW_TOLERANCE = --tolerance-ps 1e9 --tolerance-ff 1e9 --list-over 0.5 0.1 --removed-arc smp_valid test_mode
grade_views = scripts/compare_views --cell redshank_lane --lef $(POWER_FINAL_LANE)/redshank_lane.lef $(1) \
	$(foreach corner,SS TT FF,--lib $(POWER_SPARE_LANE_DIR)/views/redshank_lane_$(corner).lib $(2)/redshank_lane_$(corner).lib) \
	$(GRADE_VIEW_TOLERANCE)

grade-views:
	mkdir -p $(GRADE_CHECK_DIR)
	$(call grade_views,$(GRADE_FINAL_LANE)/redshank_lane.lef,$(GRADE_SPARE_LANE_DIR)/views) > $(GRADE_CHECK_DIR)/views.log 2>&1; \
	status=$$?; grep -v "^CHANGED" $(GRADE_CHECK_DIR)/views.log; exit $$status

grade-flat-timing:
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(GRADE_CHECK_DIR) FLAT_TOP=$(GRADE_TOP_FINAL) \
		FLAT_TOP_RC=$(GRADE_FINAL_TOP)/6_final.spef FLAT_LANE=$(GRADE_LANE_FINAL) FLAT_LANE_RC=$(GRADE_FINAL_LANE)/6_final.spef \
		'FLAT_MODES=$(GRADE_MODES)'

grade-lane-clocks:
	$(MAKE) --no-print-directory lane-clocks CHECKS_DIR=$(GRADE_CHECK_DIR) FLAT_LANE=$(GRADE_LANE_FINAL) \
		FLAT_LANE_RC=$(GRADE_FINAL_LANE)/6_final.spef 'FLAT_MODES=$(GRADE_MODES)'

grade-layout-lane:
	$(MAKE) --no-print-directory layout-lane LAYOUT_LANE_DEF=$(GRADE_SPARE_LANE_DIR)/def/6_final.def

grade-layout-top:
	$(MAKE) --no-print-directory layout-top LAYOUT_TOP_DEF=$(GRADE_SPARE_TOP_DIR)/def/6_final.def \
		LAYOUT_LANE_LEF=$(GRADE_FINAL_LANE)/redshank_lane.lef

grade-netsim-scan:
	$(MAKE) --no-print-directory netsim-scan-lane-final netsim-scan-top-final $(GRADE_NETLISTS)

grade-netsim-reset: $(NETSIM_CELLS)
	mkdir -p $(GRADE_NETSIM_DIR)
	$(call netsim_run,lane_reset_tb,$(NETSIM_CELLS) $(GRADE_LANE_FINAL) $(GRADE_SRC)/tests/netsim/lane_reset_tb.sv,$(GRADE_NETSIM_DIR)/reset_lane_final.log,$(NETSIM_NETLIST))
	$(call netsim_run,top_reset_tb,$(NETSIM_CELLS) $(NETSIM_SRAM) $(GRADE_LANE_FINAL) $(GRADE_TOP_FINAL) \
		$(GRADE_SRC)/tests/netsim/top_reset_tb.sv,$(GRADE_NETSIM_DIR)/reset_top_final.log,$(NETSIM_NETLIST))

grade-netsim-rate-top: $(NETSIM_CELLS)
	mkdir -p $(GRADE_NETSIM_DIR)
	$(call netsim_run,top_rate_tb,$(GRADE_BENCH) $(GRADE_SRC)/tests/netsim/top_rate_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAM) \
		$(GRADE_LANE_FINAL) $(GRADE_TOP_FINAL),$(GRADE_NETSIM_DIR)/rate_top_final.log,$(call rate_top_options,$(RATE_TOP_SWITCHES),$(RATE_TOP_LANES)))

# Release 2.0's lane rates and core clock, with release 2.0's benches.
grade-netsim-rate-top-2-0: $(NETSIM_CELLS)
	mkdir -p $(GRADE_NETSIM_DIR)
	$(call netsim_run,top_rate_tb,$(POWER_BENCH) $(POWER_SRC)/tests/netsim/top_rate_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAM) \
		$(GRADE_LANE_FINAL) $(GRADE_TOP_FINAL),$(GRADE_NETSIM_DIR)/rate_top_final_2_0.log,$(call rate_top_options,$(RATE_TOP_SWITCHES),$(RATE_TOP_LANES)))

grade-netsim-latency: $(NETSIM_CELLS)
	mkdir -p $(GRADE_NETSIM_DIR)
	$(call netsim_run,lane_rate_tb,$(GRADE_BENCH) $(GRADE_SRC)/tests/netsim/lane_rate_tb.sv $(NETSIM_CELLS) $(GRADE_LANE_FINAL),$(GRADE_NETSIM_DIR)/latency_lane_final.log,$(NETSIM_NETLIST) $(NETSIM_RANDOM_START) +test=latency)

# Every own check, each run even when one before it failed.
grade-checks:
	@status=0; for step in $(GRADE_STEPS); do \
		$(MAKE) --no-print-directory $$step THREADS=4 || { echo "FAIL  $$step"; status=1; }; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Rate mux gating checks
# ------------------------------------------------------------------------------

# Each functional mode of the grade times the clock-gating setup and hold
# checks at both AND gates of the lane's rate mux. scripts/gating_case.tcl
# finds both checks met on the routed lane at SS, then delays each enable's
# net past half its clock's period and must see the check fail.
GATING_DIR  = $(GRADE_CHECK_DIR)/gating
GATING_RUNS = func_112 func_56
gating_run  = GATING_LIBS="$(call corner_libs,SS)" GATING_NETLIST=$(GRADE_LANE_FINAL) \
	GATING_SPEF=$(GRADE_FINAL_LANE)/6_final.spef GATING_SDC=constraints/lane/$(1).sdc GATING_OUT=$(GATING_DIR)/$(1).txt \
	$(STA_EXE) -no_splash -exit scripts/gating_case.tcl > $(GATING_DIR)/$(1).log 2>&1

.PHONY: grade-gating-case

grade-gating-case:
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)
	$(foreach mode,$(GATING_RUNS),$(call gating_run,$(mode)) &) wait
	@status=0; for mode in $(GATING_RUNS); do \
		cat $(GATING_DIR)/$$mode.txt 2>/dev/null || tail -3 $(GATING_DIR)/$$mode.log; \
		test "$$(tail -1 $(GATING_DIR)/$$mode.txt 2>/dev/null)" = PASS || status=1; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Floorplan check's M7 bound
# ------------------------------------------------------------------------------

# The chip keeps a third of the M7 tracks over the top. The case narrows
# each M7 blockage of the grade's routed top by 7.5% (about 31% kept) and
# must see the floorplan check refuse it.
.PHONY: grade-m7-case

grade-m7-case:
	mkdir -p $(GRADE_CHECK_DIR)/case
	awk '/- LAYER M7 RECT/ { $$10 = $$6 + int(($$10 - $$6) * 0.925) } { print }' \
		$(GRADE_SPARE_TOP_DIR)/def/6_final.def > $(GRADE_CHECK_DIR)/case/m7_narrow.def
	! $(MAKE) --no-print-directory layout-top LAYOUT_TOP_DEF=$(GRADE_CHECK_DIR)/case/m7_narrow.def \
		LAYOUT_LANE_LEF=$(GRADE_FINAL_LANE)/redshank_lane.lef > $(GRADE_CHECK_DIR)/case/m7_narrow.log 2>&1
	grep "a third of M7" $(GRADE_CHECK_DIR)/case/m7_narrow.log
	test "$$(grep -c '^FAIL' $(GRADE_CHECK_DIR)/case/m7_narrow.log)" = 1
	grep -q "^FAIL .*a third of M7" $(GRADE_CHECK_DIR)/case/m7_narrow.log
	@echo "floorplan check refuses an M7 reservation below a third, and only that"

# ------------------------------------------------------------------------------
# Reset reach
# ------------------------------------------------------------------------------

# A register with an asynchronous clear or set changes its output at no
# clock edge. scripts/reset_reach.tcl follows each such output through
# logic to the registers, macro pins and output ports that it reaches, and
# passes only registers of the same clock that the reset clears, flags that
# only the reset logic reads, and synchronizer first stages. It then holds
# each reset and judges every register of another clock and every output
# port that reads a register which the reset changes at its assertion, or
# a value taken from one, against the level's reset reader list. Each
# level's final netlist is checked in each functional mode whose clocks
# differ. The case runs the check on release 2.0's final netlists, whose
# lane response and sample valid read a reset synchronizer's output through
# logic, and whose snapshot copies, register file state (CTRL, busy flags,
# status), FIFO entries, core answer and HIST_WORDS change at a reset's
# assertion under readers of other domains, and must see each of them fail.
REACH_DIR      = $(GRADE_CHECK_DIR)/reach
REACH_TOP_LIBS = $(GRADE_SPARE_LANE_DIR)/views/redshank_lane_SS.lib $(SRAM_VIEW)
REACH_RUNS     = lane_func_112 lane_func_56 top_func_112
reach_run = REACH_LIBS="$(call corner_libs,SS)" REACH_MACROS="$(5)" REACH_MACRO_CELLS="redshank_lane fakeregfile_128x64" \
	REACH_NETLIST=$(1) REACH_TOP=$(2) REACH_SDC=$(3) REACH_OUT=$(4).txt \
	REACH_READERS=constraints/$(if $(filter redshank_lane,$(2)),lane,top)/reset_readers.txt \
	$(STA_EXE) -no_splash -exit scripts/reset_reach.tcl > $(4).log 2>&1
reach_verdicts = status=0; for run in $(2); do \
	if test "$$(tail -1 $(1)/$$run.txt 2>/dev/null)" = PASS; then echo "PASS  reset reach $$run"; \
	else echo "FAIL  reset reach $$run"; grep "^FAIL " $(1)/$$run.txt 2>/dev/null | head -5; \
	test -s $(1)/$$run.txt || tail -3 $(1)/$$run.log; status=1; fi; done

.PHONY: grade-reset-reach grade-reset-reach-case

grade-reset-reach:
	rm -rf $(REACH_DIR)
	mkdir -p $(REACH_DIR)
	$(call reach_run,$(GRADE_LANE_FINAL),redshank_lane,constraints/lane/func_112.sdc,$(REACH_DIR)/lane_func_112) & \
	$(call reach_run,$(GRADE_LANE_FINAL),redshank_lane,constraints/lane/func_56.sdc,$(REACH_DIR)/lane_func_56) & \
	$(call reach_run,$(GRADE_TOP_FINAL),redshank,constraints/top/func_112.sdc,$(REACH_DIR)/top_func_112,$(REACH_TOP_LIBS)) & \
	wait
	@$(call reach_verdicts,$(REACH_DIR),$(REACH_RUNS)); exit $$status

grade-reset-reach-case:
	rm -rf $(REACH_DIR)/case
	mkdir -p $(REACH_DIR)/case
	$(call reach_run,$(POWER_LANE_FINAL),redshank_lane,constraints/lane/func_106.sdc,$(REACH_DIR)/case/lane_func_106) & \
	$(call reach_run,$(POWER_TOP_FINAL),redshank,constraints/top/func_106.sdc,$(REACH_DIR)/case/top_func_106,$(POWER_SPARE_LANE_DIR)/views/redshank_lane_SS.lib $(SRAM_VIEW)) & \
	wait
	grep -q "^FAIL .* -> u_regs.csr_rdata" $(REACH_DIR)/case/lane_func_106.txt
	grep -q "^FAIL .* -> port smp_valid" $(REACH_DIR)/case/lane_func_106.txt
	grep -q "^FAIL u_core_reset.* -> u_axi_slave.s_axi_rresp" $(REACH_DIR)/case/top_func_106.txt
	grep -q "^FAIL reader changed rx_rst_n: u_stats.g_class.*snapshot.* -> u_regs.csr_rdata" $(REACH_DIR)/case/lane_func_106.txt
	grep -q "^FAIL reader taken rx_rst_n: u_regs.csr_rdata.* -> port:csr_rdata" $(REACH_DIR)/case/lane_func_106.txt
	grep -q "^FAIL reader changed .*: u_fifo.g_entry.*entry_word.* -> u_fifo.smp_data" $(REACH_DIR)/case/lane_func_106.txt
	grep -q "^FAIL reader changed core_rst_n: u_hist_ctrl.answer_data.* -> u_top_regs.access_rdata" $(REACH_DIR)/case/top_func_106.txt
	grep -q "^FAIL reader changed axi_rst_n: u_top_regs.hist_words.* -> u_hist_ctrl" $(REACH_DIR)/case/top_func_106.txt
	test "$$(tail -1 $(REACH_DIR)/case/lane_func_106.txt)" = FAIL
	test "$$(tail -1 $(REACH_DIR)/case/top_func_106.txt)" = FAIL
	@echo "reset reach fails release 2.0's lane read data, sample valid, snapshot copies, register file state"
	@echo "and FIFO entries, and its top's AXI response, core answer and HIST_WORDS"

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Release 3.0's routed lane and top, and the top's global-route congestion.
GRADE_PICTURE_LEFS = $(PICTURE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(GRADE_FINAL_LANE)/redshank_lane.lef

.PHONY: grade-pictures

grade-pictures:
	mkdir -p $(GRADE_CHECK_DIR)/pictures
	$(call picture,$(GRADE_SPARE_LANE_DIR)/def/6_final.def,$(REPO)/runs/grade_lane.png,$(PICTURE_CELL_LEFS),$(GRADE_CHECK_DIR)/pictures/lane.log)
	$(call picture,$(GRADE_SPARE_TOP_DIR)/def/6_final.def,$(REPO)/runs/grade_top.png,$(GRADE_PICTURE_LEFS),$(GRADE_CHECK_DIR)/pictures/top.log,PICTURE_RESOLUTION=0.25)
	PICTURE_DEF=$(GRADE_TOP_DIR)/def/5_1_grt.def PICTURE_STEM=$(GRADE_CHECK_DIR)/pictures/congestion \
	PICTURE_LEFS="$(GRADE_PICTURE_LEFS)" FLOW_SCRIPTS=$(REPO)/flow/scripts $(TOP_GRT_ENV) \
	$(call gui_script,$(REPO)/flow/scripts/congestion_picture.tcl,$(GRADE_CHECK_DIR)/pictures/congestion.log)
	python3 flow/scripts/heatmap_png.py $(GRADE_CHECK_DIR)/pictures/congestion $(REPO)/runs/grade_congestion.png

# ------------------------------------------------------------------------------
# Trigger budget
# ------------------------------------------------------------------------------

# The trigger output's slack, the word clock's arrival at the trigger flop
# and the flop's delay to the pin, at SS in both functional modes.
TRIGGER_DIR = $(GRADE_CHECK_DIR)/trigger

.PHONY: grade-trigger

$(TRIGGER_DIR)/%.txt:
	mkdir -p $(TRIGGER_DIR)
	TRIGGER_MODE=$* TRIGGER_CORNER=SS TRIGGER_LIBS="$(call corner_libs,SS)" TRIGGER_OUT=$@ \
	TRIGGER_NETLIST=$(GRADE_LANE_FINAL) TRIGGER_SPEF=$(GRADE_FINAL_LANE)/6_final.spef \
	$(STA_EXE) -no_splash -exit scripts/trigger_budget.tcl > $(TRIGGER_DIR)/$*.log 2>&1

grade-trigger:
	rm -rf $(TRIGGER_DIR)
	$(MAKE) --no-print-directory $(TRIGGER_DIR)/func_112.txt $(TRIGGER_DIR)/func_56.txt
	cat $(TRIGGER_DIR)/func_112.txt; tail -n 1 $(TRIGGER_DIR)/func_56.txt

# ------------------------------------------------------------------------------
# Paths behind the views' minimum periods
# ------------------------------------------------------------------------------

# The lanes of releases 1.3, 2.0 and 3.0, each with its own flow constraints.
MIN_PERIOD_DIR = $(GRADE_CHECK_DIR)/min_period
min_period = VIEW_DB=$(1)/results/asap7/lane/base/6_final.odb VIEW_SPEF=$(1)/results/asap7/lane/base/6_final.spef \
	VIEW_LIBS="$(call corner_libs,SS)" VIEW_SDC=$(REPO)/$(2) \
	$(call pnr_script,$(REPO)/flow/scripts/min_period_paths.tcl,$(MIN_PERIOD_DIR)/$(3).log) && \
	grep -h "period_min\|needs" $(MIN_PERIOD_DIR)/$(3).log

.PHONY: grade-min-period

grade-min-period:
	mkdir -p $(MIN_PERIOD_DIR)
	$(call min_period,$(METAL_LANE_DIR),constraints/lane/flow.sdc,lane_1_3)
	$(call min_period,$(POWER_SPARE_LANE_DIR),constraints/lane/flow.sdc,lane_2_0)
	$(call min_period,$(GRADE_SPARE_LANE_DIR),$(GRADE_LANE_SDC),lane_3_0)

# ------------------------------------------------------------------------------
# View changes against release 2.0
# ------------------------------------------------------------------------------

# Every port arc of release 3.0's lane view that moved by more than 45 ps
# against release 2.0's, and every pin capacitance by more than 5 fF, from
# the view comparison's log. The summary must stop on a line that it
# cannot read.
.PHONY: grade-view-changes grade-view-changes-case

grade-view-changes: grade-views
	echo "# generated by make grade-view-changes (scripts/view_changes) from the view comparison of release 3.0" > runs/view_changes_3_0.txt
	scripts/view_changes $(GRADE_CHECK_DIR)/views.log >> runs/view_changes_3_0.txt

# The removed arc is allowed only where it is gone: release 2.0's views
# against themselves still have it and must fail.
grade-views-case:
	mkdir -p $(GRADE_CHECK_DIR)/case
	! $(call grade_views,$(POWER_FINAL_LANE)/redshank_lane.lef,$(POWER_SPARE_LANE_DIR)/views) \
		> $(GRADE_CHECK_DIR)/case/views.log 2>&1
	grep -q "^FAIL  arc smp_valid from test_mode removed (0 tables)" $(GRADE_CHECK_DIR)/case/views.log
	grep -c "^FAIL" $(GRADE_CHECK_DIR)/case/views.log | grep -qx 3

grade-view-changes-case:
	mkdir -p $(GRADE_CHECK_DIR)/case
	sed '0,/^CHANGED .* ps$$/s/ by up to / by /' $(GRADE_CHECK_DIR)/views.log > $(GRADE_CHECK_DIR)/case/views.log
	! scripts/view_changes $(GRADE_CHECK_DIR)/case/views.log > $(GRADE_CHECK_DIR)/case/view_changes.log 2>&1
	grep -q "cannot parse" $(GRADE_CHECK_DIR)/case/view_changes.log
	@echo "view summary rejects a changed arc that it cannot read"

# ------------------------------------------------------------------------------
# Power by unit
# ------------------------------------------------------------------------------

# Sign-off's power of release 3.0's lane and top by unit, as for release
# 2.0 (make power-units), from the sign-off runs in SIGNOFF_DIR.
.PHONY: grade-power-units

grade-power-units:
	mkdir -p $(POWER_UNITS_DIR)
	$(call power_units,lane,redshank_lane_3_0,$(GRADE_LANE_FINAL))
	$(call power_units,top,redshank_3_0,$(GRADE_TOP_FINAL),--macro-mw redshank_lane=$(SIGNOFF_DIR)/redshank_lane_3_0/report.json \
		--macro-mw fakeregfile_128x64=3.0)
	for run in redshank_lane_3_0 redshank_3_0; do \
		sed -e 's:$(REPO)/::g' -e '1s/make power-units/make grade-power-units/' $(POWER_UNITS_DIR)/$$run.txt \
			> runs/power_units_$$run.txt; done
