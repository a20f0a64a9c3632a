# ==============================================================================
# power_spare.mk : release 2.0, spare cells of both levels
# ==============================================================================

# The rules belong to the make of release 2.0's levels, in which LANE_DIR,
# TOP_DIR and their keys name that release's layouts. Release 3.0 lays its
# spares in by the same stages, in its own make with SPARE_RELEASE=grade:
# its folders and its settings with spares then take that name.
ifneq ($(LANE_RTL),)

SPARE_RELEASE   ?= power
SPARE_INVENTORY ?= 2_0

.PHONY: power-spare-lane-stages power-spare-top-stages power-spare-lane-check power-spare-top-check
.PHONY: power-spare-check power-spare-inventory

# Each level's final routed database takes its spares in a folder of its
# own, with the level's settings and a section of spares.
POWER_SPARE_STAMPS      := $(BUILD)/$(SPARE_RELEASE)/stamps_spare
POWER_SPARE_LANE_DIR    := $(BUILD)/flow_lane_$(SPARE_RELEASE)_spare
POWER_SPARE_LANE_BASE   := $(POWER_SPARE_LANE_DIR)/results/asap7/lane/base
POWER_SPARE_LANE_CONFIG := $(LANE_CONFIG) flow/lane/$(SPARE_RELEASE)_spare.mk
POWER_SPARE_TOP_DIR     := $(BUILD)/flow_$(SPARE_RELEASE)_spare
POWER_SPARE_TOP_BASE    := $(POWER_SPARE_TOP_DIR)/results/asap7/top/base
POWER_SPARE_TOP_CONFIG  := $(TOP_CONFIG) flow/top/$(SPARE_RELEASE)_spare.mk
POWER_SPARE_SCRIPTS     := flow/scripts/spare_place.tcl flow/scripts/change_procs.tcl flow/scripts/grt_setup.tcl \
                           tools/eco_route.tcl tools/eco_netlist.tcl

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

POWER_SPARE_LANE_CHANGE_KEY := $(call stage_key,$(LANE_FINISH_KEY),$(POWER_SPARE_SCRIPTS),$(POWER_SPARE_LANE_CONFIG),rest)
POWER_SPARE_LANE_FINISH_KEY := $(call stage_key,$(POWER_SPARE_LANE_CHANGE_KEY),$(FLOW_FINISH),$(POWER_SPARE_LANE_CONFIG),Finish)
POWER_SPARE_LANE_VIEWS_KEY  := $(call stage_key,$(POWER_SPARE_LANE_FINISH_KEY),$(FLOW_VIEWS),$(POWER_SPARE_LANE_CONFIG),Views)
POWER_SPARE_TOP_CHANGE_KEY  := $(call stage_key,$(TOP_FINISH_KEY) $(POWER_SPARE_LANE_VIEWS_KEY),$(POWER_SPARE_SCRIPTS),$(POWER_SPARE_TOP_CONFIG),rest)
POWER_SPARE_TOP_FINISH_KEY  := $(call stage_key,$(POWER_SPARE_TOP_CHANGE_KEY),$(FLOW_FINISH),$(POWER_SPARE_TOP_CONFIG),Finish)

POWER_SPARE_STAMP  = $(POWER_SPARE_STAMPS)/$(1).$(POWER_SPARE_$(shell echo $(1) | tr a-z- A-Z_)_KEY)
POWER_SPARE_STAGES = lane-change lane-finish lane-views top-change top-finish
power_spare_reset  = rm -f $(foreach stage,$(wordlist $(1),99,$(POWER_SPARE_STAGES)),$(POWER_SPARE_STAMPS)/$(stage).*)

POWER_SPARE_LANE_VARS = SYNTH_NETLIST_FILES=$(LANE_NET)
POWER_SPARE_TOP_VARS  = SYNTH_NETLIST_FILES=$(TOP_NET) LANE_LEF=$(POWER_SPARE_LANE_BASE)/redshank_lane.lef \
                        LANE_GDS=$(POWER_SPARE_LANE_BASE)/6_final.gds LANE_VIEWS=$(POWER_SPARE_LANE_DIR)/views
power_spare_lane_orfs = $(call orfs,$(REPO)/flow/lane/$(SPARE_RELEASE)_spare.mk,$(POWER_SPARE_LANE_DIR),$(1),$(POWER_SPARE_LANE_VARS) $(2))
power_spare_top_orfs  = $(call orfs,$(REPO)/flow/top/$(SPARE_RELEASE)_spare.mk,$(POWER_SPARE_TOP_DIR),$(1),$(POWER_SPARE_TOP_VARS) $(2))

POWER_SPARE_CHANGE_VARS = RUN_SCRIPT=$(REPO)/flow/scripts/spare_place.tcl RUN_LOG_NAME_STEM=5_4_spare \
                          ECO_TOOL_TCL=$(REPO)/tools/eco_route.tcl ECO_NETLIST_TCL=$(REPO)/tools/eco_netlist.tcl

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

$(call POWER_SPARE_STAMP,lane-change): | $(call LANE_STAMP,finish)
	$(call power_spare_reset,1)
	mkdir -p $(POWER_SPARE_STAMPS)
	$(call spare_start,$(POWER_SPARE_LANE_DIR),lane,$(LANE_BASE))
	$(call power_spare_lane_orfs,run,$(POWER_SPARE_CHANGE_VARS))
	cp $(POWER_SPARE_LANE_BASE)/5_0_start.sdc $(POWER_SPARE_LANE_BASE)/5_route.sdc
	$(call stage_def,$(POWER_SPARE_LANE_DIR),lane,5_route)
	touch $@

$(call POWER_SPARE_STAMP,lane-finish): | $(call POWER_SPARE_STAMP,lane-change)
	$(call power_spare_reset,2)
	$(call power_spare_lane_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call stage_def,$(POWER_SPARE_LANE_DIR),lane,6_final)
	$(call power_spare_lane_orfs,do-gds)
	touch $@

# The abstract and timing views that the top takes, one corner a session.
$(call POWER_SPARE_STAMP,lane-views): | $(call POWER_SPARE_STAMP,lane-finish)
	$(call power_spare_reset,3)
	rm -rf $(POWER_SPARE_LANE_DIR)/views
	mkdir -p $(POWER_SPARE_LANE_DIR)/views
	$(foreach corner,SS TT FF,$(call block_views,$(POWER_SPARE_LANE_DIR),lane,redshank_lane,$(REPO)/$(LANE_SDC),$(corner)) &&) true
	cp $(POWER_SPARE_LANE_BASE)/6_final.v $(POWER_SPARE_LANE_DIR)/views/redshank_lane.v
	touch $@

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The top takes the lane with its spares.
$(call POWER_SPARE_STAMP,top-change): | $(call TOP_STAMP,finish) $(call POWER_SPARE_STAMP,lane-views)
	$(call power_spare_reset,4)
	$(call spare_start,$(POWER_SPARE_TOP_DIR),top,$(TOP_BASE))
	$(call power_spare_top_orfs,run,$(POWER_SPARE_CHANGE_VARS))
	cp $(POWER_SPARE_TOP_BASE)/5_0_start.sdc $(POWER_SPARE_TOP_BASE)/5_route.sdc
	$(call stage_def,$(POWER_SPARE_TOP_DIR),top,5_route)
	touch $@

$(call POWER_SPARE_STAMP,top-finish): | $(call POWER_SPARE_STAMP,top-change)
	$(call power_spare_reset,5)
	$(call power_spare_top_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call stage_def,$(POWER_SPARE_TOP_DIR),top,6_final)
	$(call power_spare_top_orfs,do-gds)
	touch $@

power-spare-lane-stages: $(call POWER_SPARE_STAMP,lane-views)
power-spare-top-stages: $(call POWER_SPARE_STAMP,top-finish)

# ------------------------------------------------------------------------------
# Spare check and inventory
# ------------------------------------------------------------------------------

# Each level's final layout against the spare plan, as for release 1.2, with
# the level's own synthesis for the count. The log and the inventory stay
# beside the level's layout.
POWER_SPARE_LANE_DEF   := $(POWER_SPARE_LANE_DIR)/def/6_final.def
POWER_SPARE_TOP_DEF    := $(POWER_SPARE_TOP_DIR)/def/6_final.def
POWER_SPARE_LANE_LEFS   = $(CELL_LEFS)
POWER_SPARE_TOP_LEFS    = $(CELL_LEFS) --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          --lef $(POWER_SPARE_LANE_BASE)/redshank_lane.lef
POWER_SPARE_LANE_SYNTH := $(LANE_NET)
POWER_SPARE_TOP_SYNTH  := $(TOP_NET)

# $(call power_spare_check,LEVEL,NAME): the level's check into its log
power_spare_check = mkdir -p $(POWER_SPARE_$(2)_DIR)/check && \
	scripts/check_spares $(1) $(POWER_SPARE_$(2)_DEF) $(POWER_SPARE_$(2)_LEFS) --synth $(POWER_SPARE_$(2)_SYNTH) \
	--inventory $(POWER_SPARE_$(2)_DIR)/check/inventory.txt > $(POWER_SPARE_$(2)_DIR)/check/spares.log

# One level alone, as power-spare-lane-check or power-spare-top-check.
power-spare-lane-check power-spare-top-check: power-spare-%-check:
	$(call power_spare_check,$*,$(shell echo $* | tr a-z A-Z)); \
	status=$$?; grep -v "^PASS  group .. complete" $(POWER_SPARE_$(shell echo $* | tr a-z A-Z)_DIR)/check/spares.log; \
	exit $$status

power-spare-check:
	status=0; \
	$(call power_spare_check,lane,LANE) || status=1; \
	$(call power_spare_check,top,TOP) || status=1; \
	grep -h -v "^PASS  group .. complete" $(POWER_SPARE_LANE_DIR)/check/spares.log $(POWER_SPARE_TOP_DIR)/check/spares.log; \
	exit $$status

# The committed inventories, generated from the final layouts.
power-spare-inventory: power-spare-check
	sed 's:$(REPO)/::' $(POWER_SPARE_LANE_DIR)/check/inventory.txt > runs/spares_lane_$(SPARE_INVENTORY).txt
	sed 's:$(REPO)/::' $(POWER_SPARE_TOP_DIR)/check/inventory.txt > runs/spares_top_$(SPARE_INVENTORY).txt

endif
