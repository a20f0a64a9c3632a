# ==============================================================================
# metal.mk : release 1.3, a metal-only change of both levels from spares
# ==============================================================================

.PHONY: metal-sources metal-synth metal-lane metal-finish-lane metal-views-lane metal-top metal-finish-top
.PHONY: metal-finish metal-maps

# Release 1.1's patched sources stay as they are. Release 1.3's change is a
# patch, applied to a copy of them, and its layouts start from release 1.2's
# final databases as make rebuilds them.
METAL_PATCH       := eco/release_1_3.patch
METAL_DIR         := $(BUILD)/metal
METAL_SRC         := $(METAL_DIR)/src
METAL_LANE_NET    := $(METAL_DIR)/synth_lane/redshank_lane.v
METAL_TOP_NET     := $(METAL_DIR)/synth_top/redshank.v
METAL_LANE_DIR    := $(BUILD)/flow_lane_metal
METAL_LANE_BASE   := $(METAL_LANE_DIR)/results/asap7/lane/base
METAL_LANE_CONFIG := $(SPARE_LANE_CONFIG) flow/lane/metal.mk
METAL_TOP_DIR     := $(BUILD)/flow_metal
METAL_TOP_BASE    := $(METAL_TOP_DIR)/results/asap7/top/base
METAL_TOP_CONFIG  := $(SPARE_TOP_CONFIG) flow/top/metal.mk
METAL_SCRIPTS     := flow/scripts/metal_change.tcl flow/scripts/change_procs.tcl flow/scripts/grt_setup.tcl \
                     tools/eco_route.tcl tools/eco_netlist.tcl

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

METAL_SOURCES_KEY     := $(call chain_key,$(ECO_SOURCES_KEY),$(METAL_PATCH))
METAL_SYNTH_KEY       := $(call chain_key,$(METAL_SOURCES_KEY),$(LANE_SDC) $(TOP_SDCS) tools/synth.tcl tools/tools.mk)
METAL_LANE_CHANGE_KEY := $(call stage_key,$(SPARE_LANE_FINISH_KEY),$(METAL_SCRIPTS) flow/lane/metal_map.tcl,$(METAL_LANE_CONFIG),rest)
METAL_LANE_FINISH_KEY := $(call stage_key,$(METAL_LANE_CHANGE_KEY),$(FLOW_FINISH),$(METAL_LANE_CONFIG),Finish)
METAL_LANE_VIEWS_KEY  := $(call stage_key,$(METAL_LANE_FINISH_KEY),$(FLOW_VIEWS),$(METAL_LANE_CONFIG),Views)
METAL_TOP_CHANGE_KEY  := $(call stage_key,$(SPARE_TOP_FINISH_KEY) $(METAL_LANE_VIEWS_KEY),$(METAL_SCRIPTS) flow/top/metal_map.tcl,$(METAL_TOP_CONFIG),rest)
METAL_TOP_FINISH_KEY  := $(call stage_key,$(METAL_TOP_CHANGE_KEY),$(FLOW_FINISH),$(METAL_TOP_CONFIG),Finish)

METAL_STAMP  = $(METAL_DIR)/stamps/$(1).$(METAL_$(shell echo $(1) | tr a-z- A-Z_)_KEY)
METAL_STAGES = lane-change lane-finish lane-views top-change top-finish
metal_reset  = rm -f $(foreach stage,$(wordlist $(1),99,$(METAL_STAGES)),$(METAL_DIR)/stamps/$(stage).*)

METAL_LANE_VARS = SYNTH_NETLIST_FILES=$(LANE_NET)
METAL_TOP_VARS  = SYNTH_NETLIST_FILES=$(TOP_NET) LANE_LEF=$(METAL_LANE_BASE)/redshank_lane.lef \
                  LANE_GDS=$(METAL_LANE_BASE)/6_final.gds LANE_VIEWS=$(METAL_LANE_DIR)/views
metal_lane_orfs = $(call orfs,$(REPO)/flow/lane/metal.mk,$(METAL_LANE_DIR),$(1),$(METAL_LANE_VARS) $(2))
metal_top_orfs  = $(call orfs,$(REPO)/flow/top/metal.mk,$(METAL_TOP_DIR),$(1),$(METAL_TOP_VARS) $(2))

METAL_CHANGE_VARS = RUN_SCRIPT=$(REPO)/flow/scripts/metal_change.tcl RUN_LOG_NAME_STEM=5_4_metal \
                    ECO_TOOL_TCL=$(REPO)/tools/eco_route.tcl ECO_NETLIST_TCL=$(REPO)/tools/eco_netlist.tcl

# ------------------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------------------

$(METAL_DIR)/stamps/sources.$(METAL_SOURCES_KEY): | $(call ECO_STAMP,sources)
	rm -f $(METAL_DIR)/stamps/sources.* $(METAL_DIR)/stamps/synth.*
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC) $(METAL_DIR)/stamps
	cp -r $(ECO_SRC)/. $(METAL_SRC)/
	patch -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $(METAL_PATCH)
	touch $@

# The synthesis of each level is release 1.3's reference for equivalence.
$(METAL_DIR)/stamps/synth.$(METAL_SYNTH_KEY): | $(METAL_DIR)/stamps/sources.$(METAL_SOURCES_KEY)
	rm -f $(METAL_DIR)/stamps/synth.*
	rm -rf $(METAL_DIR)/synth_lane $(METAL_DIR)/synth_top
	mkdir -p $(METAL_DIR)/synth_lane $(METAL_DIR)/synth_top
	cd $(METAL_SRC) && $(call synthesize,redshank_lane,rtl/lane.f,$(REPO)/$(LANE_SDC),$(METAL_DIR)/synth_lane)
	cd $(METAL_SRC) && $(call synthesize,redshank,rtl/top.f,$(REPO)/$(TOP_SDC),$(METAL_DIR)/synth_top,blackbox=redshank_lane macro_lib=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)
	touch $@

metal-sources: $(METAL_DIR)/stamps/sources.$(METAL_SOURCES_KEY)
metal-synth: $(METAL_DIR)/stamps/synth.$(METAL_SYNTH_KEY)

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

$(call METAL_STAMP,lane-change): | $(call SPARE_STAMP,lane-finish)
	$(call metal_reset,1)
	mkdir -p $(METAL_DIR)/stamps
	$(call spare_start,$(METAL_LANE_DIR),lane,$(SPARE_LANE_BASE))
	$(call metal_lane_orfs,run,$(METAL_CHANGE_VARS))
	cp $(METAL_LANE_BASE)/5_0_start.sdc $(METAL_LANE_BASE)/5_route.sdc
	$(call stage_def,$(METAL_LANE_DIR),lane,5_route)
	touch $@

$(call METAL_STAMP,lane-finish): | $(call METAL_STAMP,lane-change)
	$(call metal_reset,2)
	$(call metal_lane_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call stage_def,$(METAL_LANE_DIR),lane,6_final)
	$(call metal_lane_orfs,do-gds)
	touch $@

# The abstract and timing views of release 1.3's lane, which the top takes,
# one corner a session.
$(call METAL_STAMP,lane-views): | $(call METAL_STAMP,lane-finish)
	$(call metal_reset,3)
	rm -rf $(METAL_LANE_DIR)/views
	mkdir -p $(METAL_LANE_DIR)/views
	$(foreach corner,SS TT FF,$(call block_views,$(METAL_LANE_DIR),lane,redshank_lane,$(REPO)/$(LANE_SDC),$(corner)) &&) true
	cp $(METAL_LANE_BASE)/6_final.v $(METAL_LANE_DIR)/views/redshank_lane.v
	touch $@

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

$(call METAL_STAMP,top-change): | $(call SPARE_STAMP,top-finish) $(call METAL_STAMP,lane-views)
	$(call metal_reset,4)
	$(call spare_start,$(METAL_TOP_DIR),top,$(SPARE_TOP_BASE))
	$(call metal_top_orfs,run,$(METAL_CHANGE_VARS))
	cp $(METAL_TOP_BASE)/5_0_start.sdc $(METAL_TOP_BASE)/5_route.sdc
	$(call stage_def,$(METAL_TOP_DIR),top,5_route)
	touch $@

$(call METAL_STAMP,top-finish): | $(call METAL_STAMP,top-change)
	$(call metal_reset,5)
	$(call metal_top_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call stage_def,$(METAL_TOP_DIR),top,6_final)
	$(call metal_top_orfs,do-gds)
	touch $@

metal-lane: $(call METAL_STAMP,lane-change)
metal-finish-lane: $(call METAL_STAMP,lane-finish)
metal-views-lane: $(call METAL_STAMP,lane-views)
metal-top: $(call METAL_STAMP,top-change)
metal-finish-top: $(call METAL_STAMP,top-finish)
metal-finish: metal-synth metal-views-lane metal-finish-top

# The change's tables, generated by the stage, as committed.
metal-maps: metal-finish
	cp $(METAL_LANE_DIR)/reports/asap7/lane/base/5_4_metal_map.txt runs/metal_map_lane.txt
	cp $(METAL_TOP_DIR)/reports/asap7/top/base/5_4_metal_map.txt runs/metal_map_top.txt

# ------------------------------------------------------------------------------
# Spare check after the change
# ------------------------------------------------------------------------------

# Release 1.3's layouts against the change's tables: every spare in use is
# listed with its pins, unused spares stay tied, and the count and reach
# left are given beside the base's bars (1%, 30 um).
METAL_CHECK_DIR  := $(BUILD)/signoff/checks_metal
METAL_LANE_DEF   := $(METAL_LANE_DIR)/def/6_final.def
METAL_TOP_DEF    := $(METAL_TOP_DIR)/def/6_final.def
METAL_LANE_TABLE := $(METAL_LANE_DIR)/reports/asap7/lane/base/5_4_metal_map.txt
METAL_TOP_TABLE  := $(METAL_TOP_DIR)/reports/asap7/top/base/5_4_metal_map.txt
METAL_LANE_FINAL := $(METAL_LANE_BASE)/6_final.v
METAL_TOP_FINAL  := $(METAL_TOP_BASE)/6_final.v

# $(call metal_spare_check,LEVEL,DEF,TABLE,INVENTORY)
metal_spare_check = $(call spare_check,$(1),$(2),$(4)) --table $(3)

metal-check:
	mkdir -p $(METAL_CHECK_DIR)
	status=0; \
	$(call metal_spare_check,lane,$(METAL_LANE_DEF),$(METAL_LANE_TABLE),$(METAL_CHECK_DIR)/inventory_lane.txt) > $(METAL_CHECK_DIR)/lane.log || status=1; \
	$(call metal_spare_check,top,$(METAL_TOP_DEF),$(METAL_TOP_TABLE),$(METAL_CHECK_DIR)/inventory_top.txt) > $(METAL_CHECK_DIR)/top.log || status=1; \
	grep -h -v "^PASS  group .. holds every kind" $(METAL_CHECK_DIR)/lane.log $(METAL_CHECK_DIR)/top.log; \
	exit $$status

# The inventories after the change, as committed.
metal-inventory: metal-check
	sed 's:$(REPO)/::' $(METAL_CHECK_DIR)/inventory_lane.txt > runs/spares_lane_1_3.txt
	sed 's:$(REPO)/::' $(METAL_CHECK_DIR)/inventory_top.txt > runs/spares_top_1_3.txt

# The check must pass a listed spare in use and fail on an unlisted one, a
# wrong pin, a line for an unused spare and an untied input of an unused
# spare.
METAL_SPARE_CASES := $(BUILD)/signoff/cases/metal_spares
metal_spare_case = $(call metal_spare_check,lane,$(METAL_SPARE_CASES)/$(1).def,$(METAL_SPARE_CASES)/$(2).table,$(METAL_SPARE_CASES)/$(3).txt) \
	> $(METAL_SPARE_CASES)/$(3).log

metal-check-cases:
	rm -rf $(METAL_SPARE_CASES)
	mkdir -p $(METAL_SPARE_CASES)
	tests/cases/check_spares/used_spare $(SPARE_LANE_DEF) $(METAL_SPARE_CASES)/used.def $(METAL_SPARE_CASES)/used.table
	$(call metal_spare_case,used,used,used)
	grep -q "^FIGURE  complete groups .*group 00 lacks XOR2" $(METAL_SPARE_CASES)/used.log
	grep -v "^spare" $(METAL_SPARE_CASES)/used.table > $(METAL_SPARE_CASES)/unlisted.table
	! $(call metal_spare_case,used,unlisted,unlisted)
	grep -q "^FAIL  spares in use listed in the change table .*spare_g00_xor2_0/A" $(METAL_SPARE_CASES)/unlisted.log
	tests/cases/check_spares/unlisted_spare $(METAL_SPARE_CASES)/used.def $(METAL_SPARE_CASES)/unlisted_spare.def
	! $(call metal_spare_case,unlisted_spare,used,unlisted_spare)
	grep -q "^FAIL  spares in use listed in the change table .*spare_g00_nand2_0/A" $(METAL_SPARE_CASES)/unlisted_spare.log
	sed 's/ B=[^ ]*/ B=spare_case_n/' $(METAL_SPARE_CASES)/used.table > $(METAL_SPARE_CASES)/wrong_pin.table
	! $(call metal_spare_case,used,wrong_pin,wrong_pin)
	grep -q "^FAIL  change table gives .*spare_g00_xor2_0/B on spare_g00_tielo, table spare_case_n" $(METAL_SPARE_CASES)/wrong_pin.log
	sed 's/spare_g00_xor2_0  00/spare_g01_xor2_0  01/' $(METAL_SPARE_CASES)/used.table > $(METAL_SPARE_CASES)/unused_line.table
	! $(call metal_spare_case,used,unused_line,unused_line)
	grep -q "^FAIL  change table lists spares in use only .*not in use: spare_g01_xor2_0" $(METAL_SPARE_CASES)/unused_line.log
	tests/cases/check_spares/untie_input $(METAL_SPARE_CASES)/used.def $(METAL_SPARE_CASES)/untie_input.def
	! $(call metal_spare_case,untie_input,used,untie_input)
	grep -q "^FAIL  inputs of unused spares tied .*spare_g00_nand2_0/A" $(METAL_SPARE_CASES)/untie_input.log
	@echo "spare check after a change passes a listed spare and rejects an unlisted one, a wrong pin, a line for an unused spare and an untied input"

# ------------------------------------------------------------------------------
# Lane views against release 1.2
# ------------------------------------------------------------------------------

# Pins and obstructions exactly as release 1.2's. The router takes some
# wires near the ports again, so port timing may move: each arc and pin
# capacitance that moved by more than release 1.2's tolerance is listed,
# and the check fails beyond 5 ps or 1 fF, where the top's budgets would
# need another look. The top is timed with release 1.3's views.
METAL_VIEW_TOLERANCE = --tolerance-ps 5 --tolerance-ff 1 --list-over 0.5 0.1
metal_views = scripts/compare_views --cell redshank_lane --lef $(SPARE_LANE_BASE)/redshank_lane.lef $(1) \
	$(foreach corner,SS TT FF,--lib $(SPARE_LANE_DIR)/views/redshank_lane_$(corner).lib $(2)/redshank_lane_$(corner).lib) \
	$(METAL_VIEW_TOLERANCE)

metal-views:
	mkdir -p $(METAL_CHECK_DIR)
	$(call metal_views,$(METAL_LANE_BASE)/redshank_lane.lef,$(METAL_LANE_DIR)/views) > $(METAL_CHECK_DIR)/views.log 2>&1; \
	status=$$?; cat $(METAL_CHECK_DIR)/views.log; exit $$status

# ------------------------------------------------------------------------------
# Mask list
# ------------------------------------------------------------------------------

# Release 1.2's and 1.3's GDS compared layer by layer at each level: the
# layers that differ are the masks of the change, and a base layer among
# them fails.
METAL_MASK_DIR := $(METAL_CHECK_DIR)/masks
mask_list = $(PYTHON_EXE) scripts/mask_list --before $(1) --after $(2) --top $(3) --report $(4) --threads 4

metal-masks:
	mkdir -p $(METAL_MASK_DIR)
	status=0; \
	$(call mask_list,$(SPARE_LANE_BASE)/6_final.gds,$(METAL_LANE_BASE)/6_final.gds,redshank_lane,$(METAL_MASK_DIR)/lane.txt) \
		> $(METAL_MASK_DIR)/lane.log 2>&1 || status=1; \
	$(call mask_list,$(SPARE_TOP_BASE)/6_final.gds,$(METAL_TOP_BASE)/6_final.gds,redshank,$(METAL_MASK_DIR)/top.txt) \
		> $(METAL_MASK_DIR)/top.log 2>&1 || status=1; \
	tail -n 1 $(METAL_MASK_DIR)/lane.log $(METAL_MASK_DIR)/top.log; \
	exit $$status

# The mask lists, as committed.
metal-mask-list: metal-masks
	sed 's:$(REPO)/::' $(METAL_MASK_DIR)/lane.txt > runs/mask_list_lane.txt
	sed 's:$(REPO)/::' $(METAL_MASK_DIR)/top.txt > runs/mask_list_top.txt

# The list must fail on a shape added on a base layer, and pass one added on
# a metal layer, naming it.
metal-masks-cases:
	mkdir -p $(METAL_MASK_DIR)/cases
	$(PYTHON_EXE) tests/cases/mask_list/base_shape $(SPARE_LANE_BASE)/6_final.gds $(METAL_MASK_DIR)/cases/base_shape.gds
	! $(call mask_list,$(SPARE_LANE_BASE)/6_final.gds,$(METAL_MASK_DIR)/cases/base_shape.gds,redshank_lane,$(METAL_MASK_DIR)/cases/base_shape.txt) \
		> $(METAL_MASK_DIR)/cases/base_shape.log 2>&1
	grep -q "^FAIL  base layer" $(METAL_MASK_DIR)/cases/base_shape.log
	$(PYTHON_EXE) tests/cases/mask_list/metal_shape $(SPARE_LANE_BASE)/6_final.gds $(METAL_MASK_DIR)/cases/metal_shape.gds
	$(call mask_list,$(SPARE_LANE_BASE)/6_final.gds,$(METAL_MASK_DIR)/cases/metal_shape.gds,redshank_lane,$(METAL_MASK_DIR)/cases/metal_shape.txt) \
		> $(METAL_MASK_DIR)/cases/metal_shape.log 2>&1
	grep -q "^PASS  mask list: .*M3" $(METAL_MASK_DIR)/cases/metal_shape.log
	@echo "mask list rejects a base layer change and names a metal one"

# ------------------------------------------------------------------------------
# Own checks on release 1.3's layouts
# ------------------------------------------------------------------------------

# The checks of release 1.2, pointed at release 1.3's lane and top. The
# netlist benches and the model come from the patched copy, since they read
# the new identifiers and the loss-of-lock trigger.
METAL_NETSIM_DIR := $(BUILD)/netsim_metal
METAL_BENCH      := $(addprefix $(METAL_SRC)/,$(NETSIM_BENCH_MODEL))
METAL_NETLISTS    = NETSIM_DIR=$(METAL_NETSIM_DIR) NETSIM_LANE_FINAL=$(METAL_LANE_FINAL) \
                    NETSIM_TOP_FINAL=$(METAL_TOP_FINAL) NETSIM_SCAN_SPARES="--spares 'spare_g*'"
METAL_STEPS       = metal-change-cases metal-check metal-check-cases metal-views metal-masks metal-masks-cases metal-flat-timing \
                    metal-lane-clocks metal-layout-lane metal-layout-top metal-netsim-scan metal-netsim-reset \
                    metal-netsim-rate-top metal-netsim-latency metal-netsim-latency-case

.PHONY: metal-check metal-inventory metal-check-cases metal-views metal-masks metal-mask-list metal-masks-cases
.PHONY: metal-flat-timing metal-lane-clocks metal-layout-lane metal-layout-top metal-netsim-scan metal-netsim-reset
.PHONY: metal-netsim-rate-top metal-netsim-latency metal-netsim-latency-case

metal-flat-timing:
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(METAL_CHECK_DIR) FLAT_TOP=$(METAL_TOP_FINAL) \
		FLAT_TOP_RC=$(METAL_TOP_BASE)/6_final.spef FLAT_LANE=$(METAL_LANE_FINAL) FLAT_LANE_RC=$(METAL_LANE_BASE)/6_final.spef

metal-lane-clocks:
	$(MAKE) --no-print-directory lane-clocks CHECKS_DIR=$(METAL_CHECK_DIR) FLAT_LANE=$(METAL_LANE_FINAL) \
		FLAT_LANE_RC=$(METAL_LANE_BASE)/6_final.spef

metal-layout-lane:
	$(MAKE) --no-print-directory layout-lane LAYOUT_LANE_DEF=$(METAL_LANE_DEF)

metal-layout-top:
	$(MAKE) --no-print-directory layout-top LAYOUT_TOP_DEF=$(METAL_TOP_DEF) LAYOUT_LANE_LEF=$(METAL_LANE_BASE)/redshank_lane.lef

metal-netsim-scan:
	$(MAKE) --no-print-directory netsim-scan-lane-final netsim-scan-top-final $(METAL_NETLISTS)

metal-netsim-reset: $(NETSIM_CELLS)
	mkdir -p $(METAL_NETSIM_DIR)
	$(call netsim_run,lane_reset_tb,$(NETSIM_CELLS) $(METAL_LANE_FINAL) $(METAL_SRC)/tests/netsim/lane_reset_tb.sv,$(METAL_NETSIM_DIR)/reset_lane_final.log,$(NETSIM_NETLIST))
	$(call netsim_run,top_reset_tb,$(NETSIM_CELLS) $(NETSIM_SRAM) $(METAL_LANE_FINAL) $(METAL_TOP_FINAL) \
		$(METAL_SRC)/tests/netsim/top_reset_tb.sv,$(METAL_NETSIM_DIR)/reset_top_final.log,$(NETSIM_NETLIST))

metal-netsim-rate-top: $(NETSIM_CELLS)
	mkdir -p $(METAL_NETSIM_DIR)
	$(call netsim_run,top_rate_tb,$(METAL_BENCH) $(METAL_SRC)/tests/netsim/top_rate_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAM) \
		$(METAL_LANE_FINAL) $(METAL_TOP_FINAL),$(METAL_NETSIM_DIR)/rate_top_final.log,$(call rate_top_options,$(RATE_TOP_SWITCHES),$(RATE_TOP_LANES)))

# Trigger latency with the loss-of-lock case at TRIG_LEVEL 0. It must fail on
# release 1.2's lane, which fires on each of the four bad words instead.
metal_latency = $(METAL_BENCH) $(METAL_SRC)/tests/netsim/lane_rate_tb.sv $(NETSIM_CELLS) $(1)

metal-netsim-latency: $(NETSIM_CELLS)
	mkdir -p $(METAL_NETSIM_DIR)
	$(call netsim_run,lane_rate_tb,$(call metal_latency,$(METAL_LANE_FINAL)),$(METAL_NETSIM_DIR)/latency_lane_final.log,$(NETSIM_NETLIST) $(NETSIM_RANDOM_START) +test=latency)

metal-netsim-latency-case: $(NETSIM_CELLS)
	mkdir -p $(METAL_NETSIM_DIR)
	$(call netsim_refute,lane_rate_tb,$(call metal_latency,$(SPARE_LANE_FINAL)),$(METAL_NETSIM_DIR)/latency_case.log,$(NETSIM_NETLIST) $(NETSIM_RANDOM_START) +test=latency)
	@echo "the latency check rejects a lane without the loss-of-lock trigger"

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Each level's change area, with the spares in use, the cells whose pins
# moved and the new nets highlighted, drawn in the tool's window off screen.
METAL_PICTURE_LEFS = $(PICTURE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(METAL_LANE_BASE)/redshank_lane.lef

metal-picture: metal-finish
	mkdir -p $(METAL_LANE_DIR)/picture $(METAL_TOP_DIR)/picture
	PICTURE_DEF=$(METAL_LANE_DEF) PICTURE_PNG=$(REPO)/runs/metal_lane.png PICTURE_LEFS="$(PICTURE_CELL_LEFS)" \
	PICTURE_MAP=$(METAL_LANE_TABLE) PICTURE_MARGIN=6 PICTURE_RESOLUTION=0.08 \
	$(call gui_script,$(REPO)/flow/scripts/metal_picture.tcl,$(METAL_LANE_DIR)/picture/change.log)
	PICTURE_DEF=$(METAL_TOP_DEF) PICTURE_PNG=$(REPO)/runs/metal_top.png PICTURE_LEFS="$(METAL_PICTURE_LEFS)" \
	PICTURE_MAP=$(METAL_TOP_TABLE) PICTURE_MARGIN=6 PICTURE_RESOLUTION=0.03 \
	$(call gui_script,$(REPO)/flow/scripts/metal_picture.tcl,$(METAL_TOP_DIR)/picture/change.log)

# ------------------------------------------------------------------------------
# The stage on a bad input
# ------------------------------------------------------------------------------

# The stage must fail where timing misses: the top's change taken from
# group 23, 61 um off, misses setup at the answer register by about 50 ps.
METAL_CASE_DIR := $(BUILD)/metal_case

metal-change-cases: $(call SPARE_STAMP,top-finish)
	rm -rf $(METAL_CASE_DIR)
	$(call spare_start,$(METAL_CASE_DIR),top,$(SPARE_TOP_BASE))
	! $(call orfs,$(REPO)/flow/top/metal.mk,$(METAL_CASE_DIR),run,$(METAL_TOP_VARS) $(METAL_CHANGE_VARS) METAL_NEAR=65) \
		> $(METAL_CASE_DIR)/far_group.log 2>&1
	grep "metal_change: [0-9]* violations left" $(METAL_CASE_DIR)/logs/asap7/top/base/5_4_metal.log
	@echo "the metal change stage rejects a change that misses timing"
