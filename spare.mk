# ==============================================================================
# spare.mk : release 1.2, spare cells and scan change of both levels
# ==============================================================================

.PHONY: spare-lane spare-finish-lane spare-views-lane spare-top spare-finish-top spare-finish
.PHONY: spare-picture spare-inventory

# Release 1.2 starts from the final routed databases of release 1.0's lane
# and release 1.1's top, as make rebuilds them. Its settings are each
# level's own with a section of spares (flow/LEVEL/spare.mk).
SPARE_LANE_DIR    := $(BUILD)/flow_lane_spare
SPARE_LANE_BASE   := $(SPARE_LANE_DIR)/results/asap7/lane/base
SPARE_LANE_CONFIG := $(LANE_CONFIG) flow/lane/spare.mk
SPARE_TOP_DIR     := $(BUILD)/flow_spare
SPARE_TOP_BASE    := $(SPARE_TOP_DIR)/results/asap7/top/base
SPARE_TOP_CONFIG  := $(TOP_CONFIG) flow/top/spare.mk
SPARE_SCRIPTS     := flow/scripts/spare_change.tcl flow/scripts/grt_setup.tcl tools/eco_route.tcl tools/eco_netlist.tcl

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

SPARE_LANE_CHANGE_KEY := $(call stage_key,$(LANE_FINISH_KEY),$(SPARE_SCRIPTS),$(SPARE_LANE_CONFIG),rest)
SPARE_LANE_FINISH_KEY := $(call stage_key,$(SPARE_LANE_CHANGE_KEY),$(FLOW_FINISH),$(SPARE_LANE_CONFIG),Finish)
SPARE_LANE_VIEWS_KEY  := $(call stage_key,$(SPARE_LANE_FINISH_KEY),$(FLOW_VIEWS),$(SPARE_LANE_CONFIG),Views)
SPARE_TOP_CHANGE_KEY  := $(call stage_key,$(ECO_FINISH_KEY) $(SPARE_LANE_VIEWS_KEY),$(SPARE_SCRIPTS),$(SPARE_TOP_CONFIG),rest)
SPARE_TOP_FINISH_KEY  := $(call stage_key,$(SPARE_TOP_CHANGE_KEY),$(FLOW_FINISH),$(SPARE_TOP_CONFIG),Finish)

SPARE_STAMP  = $(BUILD)/spare/stamps/$(1).$(SPARE_$(shell echo $(1) | tr a-z- A-Z_)_KEY)
SPARE_STAGES = lane-change lane-finish lane-views top-change top-finish
spare_reset  = rm -f $(foreach stage,$(wordlist $(1),99,$(SPARE_STAGES)),$(BUILD)/spare/stamps/$(stage).*)

SPARE_LANE_VARS = SYNTH_NETLIST_FILES=$(LANE_NET)
SPARE_TOP_VARS  = SYNTH_NETLIST_FILES=$(TOP_NET) LANE_LEF=$(SPARE_LANE_BASE)/redshank_lane.lef \
                  LANE_GDS=$(SPARE_LANE_BASE)/6_final.gds LANE_VIEWS=$(SPARE_LANE_DIR)/views
spare_lane_orfs = $(call orfs,$(REPO)/flow/lane/spare.mk,$(SPARE_LANE_DIR),$(1),$(SPARE_LANE_VARS) $(2))
spare_top_orfs  = $(call orfs,$(REPO)/flow/top/spare.mk,$(SPARE_TOP_DIR),$(1),$(SPARE_TOP_VARS) $(2))

SPARE_CHANGE_VARS = RUN_SCRIPT=$(REPO)/flow/scripts/spare_change.tcl RUN_LOG_NAME_STEM=5_4_spare \
                    ECO_TOOL_TCL=$(REPO)/tools/eco_route.tcl ECO_NETLIST_TCL=$(REPO)/tools/eco_netlist.tcl

# $(call spare_start,WORK,NICKNAME,FROM): the released database as the start
spare_start = rm -rf $(1) && mkdir -p $(1)/results/asap7/$(2)/base $(1)/def && \
	cp $(3)/6_final.odb $(1)/results/asap7/$(2)/base/5_0_start.odb && \
	cp $(3)/6_final.sdc $(1)/results/asap7/$(2)/base/5_0_start.sdc

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

$(call SPARE_STAMP,lane-change): | $(call LANE_STAMP,finish)
	$(call spare_reset,1)
	mkdir -p $(BUILD)/spare/stamps
	$(call spare_start,$(SPARE_LANE_DIR),lane,$(LANE_BASE))
	$(call spare_lane_orfs,run,$(SPARE_CHANGE_VARS))
	cp $(SPARE_LANE_BASE)/5_0_start.sdc $(SPARE_LANE_BASE)/5_route.sdc
	$(call stage_def,$(SPARE_LANE_DIR),lane,5_route)
	touch $@

$(call SPARE_STAMP,lane-finish): | $(call SPARE_STAMP,lane-change)
	$(call spare_reset,2)
	$(call spare_lane_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call stage_def,$(SPARE_LANE_DIR),lane,6_final)
	$(call spare_lane_orfs,do-gds)
	touch $@

# The abstract and timing views of release 1.2's lane, which the top takes.
$(call SPARE_STAMP,lane-views): | $(call SPARE_STAMP,lane-finish)
	$(call spare_reset,3)
	rm -rf $(SPARE_LANE_DIR)/views
	mkdir -p $(SPARE_LANE_DIR)/views
	$(foreach corner,SS TT FF,$(call block_views,$(SPARE_LANE_DIR),lane,redshank_lane,$(REPO)/$(LANE_SDC),$(corner)) &&) true
	cp $(SPARE_LANE_BASE)/6_final.v $(SPARE_LANE_DIR)/views/redshank_lane.v
	touch $@

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

$(call SPARE_STAMP,top-change): | $(call ECO_STAMP,finish) $(call SPARE_STAMP,lane-views)
	$(call spare_reset,4)
	$(call spare_start,$(SPARE_TOP_DIR),top,$(ECO_BASE))
	$(call spare_top_orfs,run,$(SPARE_CHANGE_VARS))
	cp $(SPARE_TOP_BASE)/5_0_start.sdc $(SPARE_TOP_BASE)/5_route.sdc
	$(call stage_def,$(SPARE_TOP_DIR),top,5_route)
	touch $@

$(call SPARE_STAMP,top-finish): | $(call SPARE_STAMP,top-change)
	$(call spare_reset,5)
	$(call spare_top_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call stage_def,$(SPARE_TOP_DIR),top,6_final)
	$(call spare_top_orfs,do-gds)
	touch $@

spare-lane: $(call SPARE_STAMP,lane-change)
spare-finish-lane: $(call SPARE_STAMP,lane-finish)
spare-views-lane: $(call SPARE_STAMP,lane-views)
spare-top: $(call SPARE_STAMP,top-change)
spare-finish-top: $(call SPARE_STAMP,top-finish)
spare-finish: spare-views-lane spare-finish-top

# ------------------------------------------------------------------------------
# Spare check and inventory
# ------------------------------------------------------------------------------

# Each level's final layout against the spare plan: kinds of every group,
# 1% of the level's synthesis cells, every register within 30 um of a
# complete group, inputs tied. The inventory is written from the same DEF.
SPARE_CHECK_DIR  := $(BUILD)/signoff/checks_spare
SPARE_LANE_DEF   := $(SPARE_LANE_DIR)/def/6_final.def
SPARE_TOP_DEF    := $(SPARE_TOP_DIR)/def/6_final.def
SPARE_LANE_LEFS   = $(CELL_LEFS)
SPARE_TOP_LEFS    = $(CELL_LEFS) --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(SPARE_LANE_BASE)/redshank_lane.lef
SPARE_LANE_SYNTH := $(LANE_NET)
SPARE_TOP_SYNTH  := $(ECO_NET)

# $(call spare_check,LEVEL,DEF,INVENTORY)
spare_check = scripts/check_spares $(1) $(2) $(SPARE_$(shell echo $(1) | tr a-z A-Z)_LEFS) \
	--synth $(SPARE_$(shell echo $(1) | tr a-z A-Z)_SYNTH) --inventory $(3)

spare-check:
	mkdir -p $(SPARE_CHECK_DIR)
	status=0; \
	$(call spare_check,lane,$(SPARE_LANE_DEF),$(SPARE_CHECK_DIR)/inventory_lane.txt) > $(SPARE_CHECK_DIR)/lane.log || status=1; \
	$(call spare_check,top,$(SPARE_TOP_DEF),$(SPARE_CHECK_DIR)/inventory_top.txt) > $(SPARE_CHECK_DIR)/top.log || status=1; \
	grep -h -v "^PASS  group .. complete" $(SPARE_CHECK_DIR)/lane.log $(SPARE_CHECK_DIR)/top.log; \
	exit $$status

# The committed inventories, generated from the final layouts.
spare-inventory: spare-check
	sed 's:$(REPO)/::' $(SPARE_CHECK_DIR)/inventory_lane.txt > runs/spares_lane.txt
	sed 's:$(REPO)/::' $(SPARE_CHECK_DIR)/inventory_top.txt > runs/spares_top.txt

# The check must fail on a group without its scan flop, an untied spare
# input, and groups gathered far from the registers.
SPARE_CASE_DIR := $(BUILD)/signoff/cases/spares

spare-check-cases:
	rm -rf $(SPARE_CASE_DIR)
	mkdir -p $(SPARE_CASE_DIR)
	for case in drop_kind untie_input far_register; do \
		tests/cases/check_spares/$$case $(SPARE_LANE_DEF) $(SPARE_CASE_DIR)/$$case.def || exit 1; \
		! $(call spare_check,lane,$(SPARE_CASE_DIR)/$$case.def,$(SPARE_CASE_DIR)/$$case.txt) \
			> $(SPARE_CASE_DIR)/$$case.log || exit 1; \
	done
	grep -q "^FAIL  group 00 lacks: scan flop" $(SPARE_CASE_DIR)/drop_kind.log
	grep -q "^FAIL  inputs of unused spares tied .*spare_g00_nand2_0/A" $(SPARE_CASE_DIR)/untie_input.log
	grep -q "^FAIL  registers within 30 um" $(SPARE_CASE_DIR)/far_register.log
	@echo "spare check rejects a group without its scan flop, an untied input and a register out of reach"

# ------------------------------------------------------------------------------
# Lane views against release 1.0
# ------------------------------------------------------------------------------

# The top places release 1.2's lane as it placed release 1.0's, so its
# abstract must be the same and its port timing within what the top's
# timing resolves.
SPARE_VIEW_TOLERANCE = --tolerance-ps 0.5 --tolerance-ff 0.1
spare_views = scripts/compare_views --cell redshank_lane --lef $(LANE_BASE)/redshank_lane.lef $(1) \
	$(foreach corner,SS TT FF,--lib $(LANE_VIEWS)/redshank_lane_$(corner).lib $(2)/redshank_lane_$(corner).lib) \
	$(SPARE_VIEW_TOLERANCE)

spare-views:
	mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_views,$(SPARE_LANE_BASE)/redshank_lane.lef,$(SPARE_LANE_DIR)/views) > $(SPARE_CHECK_DIR)/views.log 2>&1; \
	status=$$?; cat $(SPARE_CHECK_DIR)/views.log; exit $$status

# The comparison must fail on a pin moved by one track and on an arc made
# 1 ps slower.
spare-views-cases:
	rm -rf $(SPARE_CASE_DIR)/views
	mkdir -p $(SPARE_CASE_DIR)/views
	for corner in SS TT FF; do cp $(SPARE_LANE_DIR)/views/redshank_lane_$$corner.lib $(SPARE_CASE_DIR)/views/; done
	tests/cases/compare_views/move_pin $(SPARE_LANE_BASE)/redshank_lane.lef $(SPARE_CASE_DIR)/views/moved.lef
	! $(call spare_views,$(SPARE_CASE_DIR)/views/moved.lef,$(SPARE_LANE_DIR)/views) > $(SPARE_CASE_DIR)/move_pin.log 2>&1
	grep -q "^FAIL  abstract" $(SPARE_CASE_DIR)/move_pin.log
	tests/cases/compare_views/slow_arc $(SPARE_LANE_DIR)/views/redshank_lane_SS.lib $(SPARE_CASE_DIR)/views/redshank_lane_SS.lib
	! $(call spare_views,$(SPARE_LANE_BASE)/redshank_lane.lef,$(SPARE_CASE_DIR)/views) > $(SPARE_CASE_DIR)/slow_arc.log 2>&1
	grep -q "^FAIL  port timing" $(SPARE_CASE_DIR)/slow_arc.log
	@echo "view comparison rejects a moved pin and a slower arc"

# ------------------------------------------------------------------------------
# Own checks on release 1.2's layouts
# ------------------------------------------------------------------------------

# The checks of release 1.1, pointed at release 1.2's lane and top.
SPARE_NETSIM_DIR := $(BUILD)/netsim_spare
SPARE_LANE_FINAL := $(SPARE_LANE_BASE)/6_final.v
SPARE_TOP_FINAL  := $(SPARE_TOP_BASE)/6_final.v
SPARE_NETLISTS    = NETSIM_DIR=$(SPARE_NETSIM_DIR) NETSIM_LANE_FINAL=$(SPARE_LANE_FINAL) \
                    NETSIM_TOP_FINAL=$(SPARE_TOP_FINAL) ECO_TOP_FINAL=$(SPARE_TOP_FINAL) \
                    NETSIM_SCAN_SPARES="--spares 'spare_g*'"
SPARE_STEPS       = spare-check spare-check-cases spare-views spare-views-cases spare-flat-timing spare-lane-clocks \
                    spare-layout-lane spare-layout-top spare-scan-case spare-netsim-scan spare-netsim-reset \
                    spare-netsim-rate-top spare-netsim-latency

.PHONY: spare-check spare-check-cases spare-views spare-views-cases spare-flat-timing spare-lane-clocks
.PHONY: spare-layout-lane spare-layout-top spare-scan-case spare-netsim-scan spare-netsim-reset spare-netsim-rate-top
.PHONY: spare-netsim-latency

spare-flat-timing:
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(SPARE_CHECK_DIR) FLAT_TOP=$(SPARE_TOP_FINAL) \
		FLAT_TOP_RC=$(SPARE_TOP_BASE)/6_final.spef FLAT_LANE=$(SPARE_LANE_FINAL) FLAT_LANE_RC=$(SPARE_LANE_BASE)/6_final.spef

spare-lane-clocks:
	$(MAKE) --no-print-directory lane-clocks CHECKS_DIR=$(SPARE_CHECK_DIR) FLAT_LANE=$(SPARE_LANE_FINAL) \
		FLAT_LANE_RC=$(SPARE_LANE_BASE)/6_final.spef

spare-layout-lane:
	$(MAKE) --no-print-directory layout-lane LAYOUT_LANE_DEF=$(SPARE_LANE_DEF)

spare-layout-top:
	$(MAKE) --no-print-directory layout-top LAYOUT_TOP_DEF=$(SPARE_TOP_DEF) LAYOUT_LANE_LEF=$(SPARE_LANE_BASE)/redshank_lane.lef

spare-netsim-scan:
	$(MAKE) --no-print-directory netsim-scan-lane-final netsim-scan-top-final $(SPARE_NETLISTS)

# The chain trace must fail where the flops that it takes as spares are
# stitched, here the lane's capture flops.
spare-scan-case: $(NETSIM_CELLS)
	mkdir -p $(SPARE_CASE_DIR)
	! scripts/scan_chains --top redshank_lane --netlist $(SPARE_LANE_FINAL) \
		$(addprefix --cells ,$(NETSIM_CELLS) $(NETSIM_SRAM)) --plusargs $(SPARE_CASE_DIR)/scan_case.args \
		--spares 'u_capture.*' > $(SPARE_CASE_DIR)/scan_case.log 2>&1
	grep -q "spare scan flops of redshank_lane on a chain" $(SPARE_CASE_DIR)/scan_case.log
	@echo "chain trace rejects spares on a chain"

spare-netsim-reset:
	$(MAKE) --no-print-directory netsim-reset-lane-final eco-netsim-reset-run $(SPARE_NETLISTS)

spare-netsim-rate-top:
	$(MAKE) --no-print-directory netsim-rate-top $(SPARE_NETLISTS) RATE_TOP_NETLIST=$(SPARE_TOP_FINAL) \
		RATE_LANE_NETLIST=$(SPARE_LANE_FINAL)

spare-netsim-latency:
	$(MAKE) --no-print-directory netsim-latency-lane-final $(SPARE_NETLISTS)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The routed top, then each level with its spare groups highlighted, drawn
# in the tool's window off screen. The top's registers all stand north of
# the lanes, so its spare picture shows the band above them.
spare-picture: spare-finish
	mkdir -p $(SPARE_LANE_DIR)/picture $(SPARE_TOP_DIR)/picture
	$(call picture,$(SPARE_TOP_DEF),$(REPO)/runs/spare_routed.png,$(PICTURE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
		$(SPARE_LANE_BASE)/redshank_lane.lef,$(SPARE_TOP_DIR)/picture/routed.log,PICTURE_RESOLUTION=0.25)
	PICTURE_DEF=$(SPARE_LANE_DEF) PICTURE_PNG=$(REPO)/runs/spare_lane.png PICTURE_LEFS="$(PICTURE_CELL_LEFS)" \
	PICTURE_PATTERN='spare_g*' PICTURE_RESOLUTION=0.06 \
	$(call gui_script,$(REPO)/flow/scripts/spare_picture.tcl,$(SPARE_LANE_DIR)/picture/spares.log)
	PICTURE_DEF=$(SPARE_TOP_DEF) PICTURE_PNG=$(REPO)/runs/spare_top.png PICTURE_LEFS="$(PICTURE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SPARE_LANE_BASE)/redshank_lane.lef" \
	PICTURE_PATTERN='spare_g*' PICTURE_RESOLUTION=0.15 PICTURE_AREA="0 168 412.776 219.24" \
	$(call gui_script,$(REPO)/flow/scripts/spare_picture.tcl,$(SPARE_TOP_DIR)/picture/spares.log)
