# ==============================================================================
# Makefile : layout of the lane and the top, synthesis to GDS
# ==============================================================================

REPO    := $(abspath .)
BUILD   := $(REPO)/build
# The layouts of record are made with 8 threads. A layout made with 4 came
# out the same (run top_route_10).
THREADS ?= 8

ifeq ($(filter $(THREADS),4 8),)
$(error THREADS must be 4 or 8)
endif

include $(REPO)/tools/tools.mk
include $(REPO)/flow/common.mk

.PHONY: all synth-lane floorplan-lane place-lane repair-lane cts-lane grt-lane route-lane eco-lane finish-lane
.PHONY: views-lane abstract-lane picture-lane synth-top floorplan-top place-top repair-top cts-top grt-top
.PHONY: route-top eco-top finish-top picture-top picture-top-placed congestion-top ci-flow check-lane check-top check-floorplan-case

all: views-lane finish-top

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A stage runs again only when the content of its inputs, or the key of the
# stage before it, has changed. Each finished stage leaves a stamp named by
# its key. A stage's settings are the section of the same title in
# flow/common.mk and in the level's config.mk, and the floorplan takes every
# section that no later stage names.
content_key = $(shell cat $(sort $(1)) /dev/null 2>/dev/null | sha256sum | cut -c1-16)
chain_key   = $(shell echo $(1) $(call content_key,$(2)) | sha256sum | cut -c1-16)
list_files  = $(shell sed -e 's://.*::' -e 's:^\s*\#.*::' $(1) 2>/dev/null | tr ' \t' '\n\n' | grep -v '^[-+]' | grep .)

STAGE_TITLES   = Placement|Repair after placement|Clock tree|Global route|Detailed route|ECO|Finish|Views
config_section = $(shell awk -v want='$(2)' -v later='$(STAGE_TITLES)' \
                 'BEGIN { n = split(want, w, "|"); for (i = 1; i <= n; i++) keep[w[i]] = 1; \
                          n = split(later, l, "|"); for (i = 1; i <= n; i++) staged[l[i]] = 1 } \
                  /^\# -+$$/ { rule = 1; next } \
                  rule && /^\# / { title = substr($$0, 3); rule = 0; next } \
                  { rule = 0 } \
                  (title in keep) || (want == "rest" && !(title in staged))' $(1) | sha256sum | cut -c1-16)
stage_key      = $(shell echo $(1) $(call content_key,$(2)) $(call config_section,$(3),$(4)) | sha256sum | cut -c1-16)

FLOW_COMMON  = flow/scripts/corner.tcl flow/scripts/scan_cells.tcl \
               flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl flow/scripts/pin_rows.tcl \
               flow/scripts/floorplan_plan.tcl tools/tools.mk
FLOW_PLACE   = flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl
FLOW_REPAIR  = flow/scripts/place_repair.tcl
FLOW_CTS     = flow/scripts/cts_repair.tcl flow/scripts/stage_report.tcl
FLOW_GRT     = flow/scripts/grt_setup.tcl flow/scripts/grt_repair.tcl flow/scripts/stage_report.tcl
FLOW_ROUTE   = flow/scripts/write_def.tcl flow/scripts/route_setup.tcl tools/route_finish.tcl
FLOW_ECO     = flow/scripts/eco.tcl flow/scripts/eco_slvt.tcl flow/scripts/grt_setup.tcl tools/eco_route.tcl
FLOW_FINISH  = flow/scripts/final_setup.tcl flow/scripts/finish_report.tcl flow/scripts/stage_report.tcl
FLOW_VIEWS   = flow/scripts/block_views.tcl

CELL_LEFS    = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

stage_def    = STAGE_ODB=$(1)/results/asap7/$(2)/base/$(3).odb STAGE_DEF=$(1)/def/$(3).def \
               $(call pnr_script,$(REPO)/flow/scripts/write_def.tcl,$(1)/def/$(3).log)

# The ECO stage runs its script in the flow's setting, with the tools' hook.
ECO_VARS     = ECO_TOOL_TCL=$(REPO)/tools/eco_route.tcl

# Liberty files of one corner (SS, TT or FF) in the three threshold flavours.
corner_libs  = $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
               INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
               SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib))

# Timing view of a routed block at one corner, and its LEF with the slow
# view: $(call block_views,WORK,NICKNAME,DESIGN,SDC,CORNER)
block_views  = VIEW_DB=$(1)/results/asap7/$(2)/base/6_final.odb VIEW_SPEF=$(1)/results/asap7/$(2)/base/6_final.spef \
               VIEW_LIBS="$(call corner_libs,$(5))" VIEW_SDC=$(4) VIEW_NAME=$(3) VIEW_CORNER=$(5) VIEW_DIR=$(1)/views \
               $(if $(filter SS,$(5)),VIEW_LEF=$(1)/results/asap7/$(2)/base/$(3).lef) \
               $(call pnr_script,$(REPO)/flow/scripts/block_views.tcl,$(1)/views/$(5).log)

# $(call picture,DEF,PNG,LEFS,LOG[,EXTRA_VARIABLES])
picture      = PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS="$(3)" $(5) \
               $(call picture_script,$(REPO)/flow/scripts/picture.tcl,$(4))

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

# A later release lays its lane out from a patched copy of the sources, with
# settings of its own: LANE_DIR, LANE_RTL_DIR and LANE_EXTRA on the command
# line of a recursive make.
LANE_DIR    := $(BUILD)/flow_lane
LANE_RTL_DIR ?= $(REPO)
LANE_EXTRA  ?=
LANE_RTL    := $(if $(filter $(REPO),$(LANE_RTL_DIR)),,$(LANE_RTL_DIR)/)
LANE_NET    := $(LANE_DIR)/synth/redshank_lane.v
LANE_SDC    := constraints/lane/flow.sdc
LANE_SDCS   := $(LANE_SDC) $(addprefix constraints/lane/,clocks.sdc scan_clock.sdc variation.sdc drive.sdc io.sdc crossings.sdc)
LANE_CONFIG := flow/common.mk flow/lane/config.mk $(LANE_EXTRA)
LANE_BASE   := $(LANE_DIR)/results/asap7/lane/base
LANE_INPUTS := $(LANE_RTL)rtl/lane.f $(addprefix $(LANE_RTL),$(call list_files,$(LANE_RTL)rtl/lane.f)) \
               $(wildcard $(LANE_RTL)rtl/*/*.svh) $(LANE_SDCS) tools/synth.tcl tools/tools.mk

LANE_SYNTH_KEY  := $(call content_key,$(LANE_INPUTS))
LANE_FLOORPLAN_KEY  := $(call stage_key,$(LANE_SYNTH_KEY),$(FLOW_COMMON) flow/scripts/lane_floorplan.tcl \
                   flow/scripts/lane_pins.tcl flow/scripts/lane_pdn.tcl,$(LANE_CONFIG),rest)
LANE_PLACE_KEY  := $(call stage_key,$(LANE_FLOORPLAN_KEY),$(FLOW_PLACE),$(LANE_CONFIG),Placement)
LANE_REPAIR_KEY := $(call stage_key,$(LANE_PLACE_KEY),$(FLOW_REPAIR),$(LANE_CONFIG),Repair after placement)
LANE_CTS_KEY    := $(call stage_key,$(LANE_REPAIR_KEY),$(FLOW_CTS),$(LANE_CONFIG),Clock tree)
LANE_GRT_KEY    := $(call stage_key,$(LANE_CTS_KEY),$(FLOW_GRT),$(LANE_CONFIG),Global route)
LANE_ROUTE_KEY  := $(call stage_key,$(LANE_GRT_KEY),$(FLOW_ROUTE),$(LANE_CONFIG),Detailed route)
LANE_ECO_KEY    := $(call stage_key,$(LANE_ROUTE_KEY),$(FLOW_ECO) $(wildcard flow/lane/eco_waivers.txt),$(LANE_CONFIG),ECO)
LANE_FINISH_KEY := $(call stage_key,$(LANE_ECO_KEY),$(FLOW_FINISH),$(LANE_CONFIG),Finish)
LANE_VIEWS_KEY  := $(call stage_key,$(LANE_FINISH_KEY),$(FLOW_VIEWS),$(LANE_CONFIG),Views)

LANE_ORFS_VARS := SYNTH_NETLIST_FILES=$(LANE_NET)
LANE_STAMP      = $(LANE_DIR)/stamps/$(1).$(LANE_$(shell echo $(1) | tr a-z A-Z)_KEY)
lane_orfs       = $(call orfs,$(REPO)/$(lastword $(LANE_CONFIG)),$(LANE_DIR),$(1),$(LANE_ORFS_VARS) $(2))

# Removes the stamps of a stage and of every stage after it.
LANE_STAGES     = synth floorplan place repair cts grt route eco finish views
lane_reset      = rm -f $(foreach stage,$(wordlist $(1),99,$(LANE_STAGES)),$(LANE_DIR)/stamps/$(stage).*)

$(call LANE_STAMP,synth):
	$(call lane_reset,1)
	rm -rf $(LANE_DIR)/synth
	mkdir -p $(LANE_DIR)/synth $(LANE_DIR)/stamps
	cd $(LANE_RTL_DIR) && $(call synthesize,redshank_lane,rtl/lane.f,$(REPO)/$(LANE_SDC),$(LANE_DIR)/synth)
	touch $@

# The flow SDC reads its neighbours from its own folder, so the copy that the
# flow keeps only sources it.
$(call LANE_STAMP,floorplan): | $(call LANE_STAMP,synth)
	$(call lane_reset,2)
	mkdir -p $(LANE_DIR)/def
	$(call lane_orfs,do-yosys)
	echo "source $(REPO)/$(LANE_SDC)" > $(LANE_BASE)/1_2_yosys.sdc
	$(call lane_orfs,do-1_synth do-floorplan)
	$(call stage_def,$(LANE_DIR),lane,2_floorplan)
	touch $@

$(call LANE_STAMP,place): | $(call LANE_STAMP,floorplan)
	$(call lane_reset,3)
	$(call lane_orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call stage_def,$(LANE_DIR),lane,3_1_place_gp_skip_io)
	$(call stage_def,$(LANE_DIR),lane,3_3_place_gp)
	touch $@

$(call LANE_STAMP,repair): | $(call LANE_STAMP,place)
	$(call lane_reset,4)
	$(call lane_orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call stage_def,$(LANE_DIR),lane,3_place)
	touch $@

$(call LANE_STAMP,cts): | $(call LANE_STAMP,repair)
	$(call lane_reset,5)
	$(call lane_orfs,do-4_1_cts do-4_cts)
	$(call stage_def,$(LANE_DIR),lane,4_cts)
	touch $@

$(call LANE_STAMP,grt): | $(call LANE_STAMP,cts)
	$(call lane_reset,6)
	$(call lane_orfs,do-5_1_grt)
	$(call stage_def,$(LANE_DIR),lane,5_1_grt)
	touch $@

$(call LANE_STAMP,route): | $(call LANE_STAMP,grt)
	$(call lane_reset,7)
	$(call lane_orfs,do-5_2_route do-5_3_fillcell do-5_route.sdc)
	$(call stage_def,$(LANE_DIR),lane,5_3_fillcell)
	touch $@

# The router's database (5_3_fillcell) stays beside the ECO's (5_route),
# which the finish stage takes.
$(call LANE_STAMP,eco): | $(call LANE_STAMP,route)
	$(call lane_reset,8)
	$(call lane_orfs,run,RUN_SCRIPT=$(REPO)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_VARS))
	$(call stage_def,$(LANE_DIR),lane,5_route)
	touch $@

# The final DEF for sign-off keeps the routing obstructions, which the flow's
# own copy leaves out.
$(call LANE_STAMP,finish): | $(call LANE_STAMP,eco)
	$(call lane_reset,9)
	$(call lane_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call stage_def,$(LANE_DIR),lane,6_final)
	$(call lane_orfs,do-gds)
	touch $@

# The abstract for the top: LEF, a timing view per corner, each in a session
# of its own, and the routed netlist.
$(call LANE_STAMP,views): | $(call LANE_STAMP,finish)
	$(call lane_reset,10)
	rm -rf $(LANE_DIR)/views
	mkdir -p $(LANE_DIR)/views
	$(foreach corner,SS TT FF,$(call block_views,$(LANE_DIR),lane,redshank_lane,$(REPO)/$(LANE_SDC),$(corner)) &&) true
	cp $(LANE_BASE)/6_final.v $(LANE_DIR)/views/redshank_lane.v
	touch $@

synth-lane: $(call LANE_STAMP,synth)
floorplan-lane: $(call LANE_STAMP,floorplan)
place-lane: $(call LANE_STAMP,place)
repair-lane: $(call LANE_STAMP,repair)
cts-lane: $(call LANE_STAMP,cts)
grt-lane: $(call LANE_STAMP,grt)
route-lane: $(call LANE_STAMP,route)
eco-lane: $(call LANE_STAMP,eco)
finish-lane: $(call LANE_STAMP,finish)
views-lane: $(call LANE_STAMP,views)
abstract-lane: views-lane

check-lane: place-lane
	scripts/check_floorplan lane $(LANE_DIR)/def/3_3_place_gp.def --config flow/lane/config.mk $(CELL_LEFS)

picture-lane: finish-lane
	mkdir -p $(LANE_DIR)/picture
	$(call picture,$(LANE_DIR)/def/6_final.def,$(REPO)/runs/lane_routed.png,$(PICTURE_CELL_LEFS),$(LANE_DIR)/picture/routed.log)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_DIR    := $(BUILD)/flow_top
TOP_RTL_DIR ?= $(REPO)
TOP_EXTRA  ?=
TOP_RTL    := $(if $(filter $(REPO),$(TOP_RTL_DIR)),,$(TOP_RTL_DIR)/)
TOP_NET    := $(TOP_DIR)/synth/redshank.v
TOP_SDC    := constraints/top/flow.sdc
TOP_SDCS   := $(TOP_SDC) $(addprefix constraints/top/,clocks.sdc scan_clock.sdc variation.sdc drive.sdc io.sdc crossings.sdc)
TOP_CONFIG := flow/common.mk flow/top/config.mk $(TOP_EXTRA)
TOP_BASE   := $(TOP_DIR)/results/asap7/top/base
TOP_INPUTS := $(TOP_RTL)rtl/top.f $(addprefix $(TOP_RTL),$(call list_files,$(TOP_RTL)rtl/top.f)) \
              $(wildcard $(TOP_RTL)rtl/*/*.svh) $(TOP_SDCS) tools/synth.tcl tools/tools.mk
# The lane that the top takes, which a later release can name on the command
# line: its folder, the key of its views, and the stamp that must exist.
TOP_LANE_DIR   ?= $(LANE_DIR)
TOP_LANE_KEY   ?= $(LANE_VIEWS_KEY)
TOP_LANE_READY ?= $(call LANE_STAMP,views)
TOP_LANE_BASE  := $(TOP_LANE_DIR)/results/asap7/lane/base
LANE_VIEWS := $(TOP_LANE_DIR)/views

# The top takes the routed lane: its LEF, its timing views and its GDS.
TOP_SYNTH_KEY  := $(call content_key,$(TOP_INPUTS))
TOP_FLOORPLAN_KEY  := $(call stage_key,$(TOP_SYNTH_KEY) $(TOP_LANE_KEY),$(FLOW_COMMON) flow/scripts/top_floorplan.tcl \
                  flow/scripts/top_pins.tcl flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl \
                  flow/scripts/m7_reserve.tcl,$(TOP_CONFIG),rest)
TOP_PLACE_KEY  := $(call stage_key,$(TOP_FLOORPLAN_KEY),$(FLOW_PLACE) flow/scripts/top_place_names.tcl,$(TOP_CONFIG),Placement)
TOP_REPAIR_KEY := $(call stage_key,$(TOP_PLACE_KEY),$(FLOW_REPAIR),$(TOP_CONFIG),Repair after placement)
TOP_CTS_KEY    := $(call stage_key,$(TOP_REPAIR_KEY),$(FLOW_CTS),$(TOP_CONFIG),Clock tree)
TOP_GRT_KEY    := $(call stage_key,$(TOP_CTS_KEY),$(FLOW_GRT),$(TOP_CONFIG),Global route)
TOP_ROUTE_KEY  := $(call stage_key,$(TOP_GRT_KEY),$(FLOW_ROUTE),$(TOP_CONFIG),Detailed route)
TOP_ECO_KEY    := $(call stage_key,$(TOP_ROUTE_KEY),$(FLOW_ECO) $(wildcard flow/top/eco_waivers.txt),$(TOP_CONFIG),ECO)
TOP_FINISH_KEY := $(call stage_key,$(TOP_ECO_KEY),$(FLOW_FINISH),$(TOP_CONFIG),Finish)

TOP_ORFS_VARS := SYNTH_NETLIST_FILES=$(TOP_NET) LANE_LEF=$(TOP_LANE_BASE)/redshank_lane.lef \
                 LANE_GDS=$(TOP_LANE_BASE)/6_final.gds LANE_VIEWS=$(LANE_VIEWS)
TOP_STAMP      = $(TOP_DIR)/stamps/$(1).$(TOP_$(shell echo $(1) | tr a-z A-Z)_KEY)
top_orfs       = $(call orfs,$(REPO)/$(lastword $(TOP_CONFIG)),$(TOP_DIR),$(1),$(TOP_ORFS_VARS) $(2))

TOP_STAGES     = synth floorplan place repair cts grt route eco finish
top_reset      = rm -f $(foreach stage,$(wordlist $(1),99,$(TOP_STAGES)),$(TOP_DIR)/stamps/$(stage).*)

$(call TOP_STAMP,synth):
	$(call top_reset,1)
	rm -rf $(TOP_DIR)/synth
	mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/stamps
	cd $(TOP_RTL_DIR) && $(call synthesize,redshank,rtl/top.f,$(REPO)/$(TOP_SDC),$(TOP_DIR)/synth,blackbox=redshank_lane macro_lib=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)
	touch $@

$(call TOP_STAMP,floorplan): | $(call TOP_STAMP,synth) $(TOP_LANE_READY)
	$(call top_reset,2)
	mkdir -p $(TOP_DIR)/def
	$(call top_orfs,do-yosys)
	echo "source $(REPO)/$(TOP_SDC)" > $(TOP_BASE)/1_2_yosys.sdc
	$(call top_orfs,do-1_synth do-floorplan)
	$(call stage_def,$(TOP_DIR),top,2_floorplan)
	touch $@

$(call TOP_STAMP,place): | $(call TOP_STAMP,floorplan)
	$(call top_reset,3)
	$(call top_orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call stage_def,$(TOP_DIR),top,3_1_place_gp_skip_io)
	$(call stage_def,$(TOP_DIR),top,3_3_place_gp)
	touch $@

$(call TOP_STAMP,repair): | $(call TOP_STAMP,place)
	$(call top_reset,4)
	$(call top_orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call stage_def,$(TOP_DIR),top,3_place)
	touch $@

$(call TOP_STAMP,cts): | $(call TOP_STAMP,repair)
	$(call top_reset,5)
	$(call top_orfs,do-4_1_cts do-4_cts)
	$(call stage_def,$(TOP_DIR),top,4_cts)
	touch $@

$(call TOP_STAMP,grt): | $(call TOP_STAMP,cts)
	$(call top_reset,6)
	$(call top_orfs,do-5_1_grt)
	$(call stage_def,$(TOP_DIR),top,5_1_grt)
	touch $@

$(call TOP_STAMP,route): | $(call TOP_STAMP,grt)
	$(call top_reset,7)
	$(call top_orfs,do-5_2_route do-5_3_fillcell do-5_route.sdc)
	$(call stage_def,$(TOP_DIR),top,5_3_fillcell)
	touch $@

$(call TOP_STAMP,eco): | $(call TOP_STAMP,route)
	$(call top_reset,8)
	$(call top_orfs,run,RUN_SCRIPT=$(REPO)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_VARS))
	$(call stage_def,$(TOP_DIR),top,5_route)
	touch $@

$(call TOP_STAMP,finish): | $(call TOP_STAMP,eco)
	$(call top_reset,9)
	$(call top_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call stage_def,$(TOP_DIR),top,6_final)
	$(call top_orfs,do-gds)
	touch $@

synth-top: $(call TOP_STAMP,synth)
floorplan-top: $(call TOP_STAMP,floorplan)
place-top: $(call TOP_STAMP,place)
repair-top: $(call TOP_STAMP,repair)
cts-top: $(call TOP_STAMP,cts)
grt-top: $(call TOP_STAMP,grt)
route-top: $(call TOP_STAMP,route)
eco-top: $(call TOP_STAMP,eco)
finish-top: $(call TOP_STAMP,finish)

TOP_PICTURE_LEFS = $(PICTURE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LANE_BASE)/redshank_lane.lef

# Global-route congestion of the top, the select band and macro row above all.
config_value = $(shell sed -n 's/^export $(2) *= *//p' $(1))
TOP_GRT_ENV  = MIN_ROUTING_LAYER=$(call config_value,flow/common.mk,MIN_ROUTING_LAYER) \
               MIN_CLK_ROUTING_LAYER=$(call config_value,flow/common.mk,MIN_CLK_ROUTING_LAYER) \
               MAX_ROUTING_LAYER=$(call config_value,flow/top/config.mk,MAX_ROUTING_LAYER) \
               GRT_LAYER_ADJUSTMENTS="$(call config_value,flow/top/config.mk,GRT_LAYER_ADJUSTMENTS)"

congestion-top: grt-top
	mkdir -p $(TOP_DIR)/picture
	PICTURE_DEF=$(TOP_DIR)/def/5_1_grt.def PICTURE_STEM=$(TOP_DIR)/picture/congestion \
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" FLOW_SCRIPTS=$(REPO)/flow/scripts $(TOP_GRT_ENV) \
	$(call gui_script,$(REPO)/flow/scripts/congestion_picture.tcl,$(TOP_DIR)/picture/congestion.log)
	python3 flow/scripts/heatmap_png.py $(TOP_DIR)/picture/congestion $(REPO)/runs/top_congestion.png

check-top: place-top
	scripts/check_floorplan top $(TOP_DIR)/def/3_3_place_gp.def --config flow/top/config.mk $(CELL_LEFS) \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(LANE_BASE)/redshank_lane.lef

picture-top-placed: place-top
	mkdir -p $(TOP_DIR)/picture
	$(call picture,$(TOP_DIR)/def/3_3_place_gp.def,$(REPO)/runs/top_placed.png,$(TOP_PICTURE_LEFS),$(TOP_DIR)/picture/placed.log)

picture-top: finish-top
	mkdir -p $(TOP_DIR)/picture
	$(call picture,$(TOP_DIR)/def/6_final.def,$(REPO)/runs/top_routed.png,$(TOP_PICTURE_LEFS),$(TOP_DIR)/picture/routed.log,PICTURE_RESOLUTION=0.25)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The check must reject a layout that breaks the plan.
check-floorplan-case:
	mkdir -p $(BUILD)
	! scripts/check_floorplan lane tests/cases/check_floorplan/lane_pin_wrong_edge.def \
		--config flow/lane/config.mk $(CELL_LEFS) > $(BUILD)/check_floorplan_case.log
	@echo "floorplan check rejects tests/cases/check_floorplan/lane_pin_wrong_edge.def"

ci-flow: check-floorplan-case check-lane

# ------------------------------------------------------------------------------
# Equivalence of the placed lane
# ------------------------------------------------------------------------------

include $(REPO)/tools/equivalence.mk

.PHONY: netlist-lane ci-equivalence ci-equivalence-case

# The prover takes no path through a symbolic link, so the build folder is
# resolved. Its inputs lie one folder below its own.
EQ_LANE_DIR ?= $(realpath $(BUILD))/eq_lane
EQ_CASE_DIR ?= $(realpath $(BUILD))/eq_lane_case
EQ_INPUTS   = $(EQ_LANE_DIR)/inputs

netlist-lane: place-lane
	rm -rf $(EQ_LANE_DIR)
	mkdir -p $(EQ_INPUTS)
	STAGE_ODB=$(LANE_DIR)/results/asap7/lane/base/3_3_place_gp.odb \
	NETLIST_FILE=$(EQ_LANE_DIR)/redshank_lane_placed.v NETLIST_COPY=$(EQ_INPUTS)/lane.v \
	NETLIST_REMOVE_CELLS='TAPCELL*' NETLIST_REMOVE_PORTS='scan_out*' \
	$(call pnr_script,$(REPO)/flow/scripts/write_netlist.tcl,$(EQ_LANE_DIR)/write_netlist.log)
	cd $(LANE_RTL_DIR) && $(call eq_reference,redshank_lane,rtl/lane.f,scan_out,$(EQ_INPUTS)/reference.v)
	cp -r $(LANE_DIR)/synth/stages $(EQ_INPUTS)/stages

# The check must find the gate that the case inverts.
ci-equivalence-case: netlist-lane
	rm -rf $(EQ_CASE_DIR)
	mkdir -p $(EQ_CASE_DIR)
	cp -r $(EQ_INPUTS) $(EQ_CASE_DIR)/inputs
	tests/cases/equivalence/invert_gate $(EQ_INPUTS)/lane.v $(EQ_CASE_DIR)/inputs/lane.v \
		--cell BUFx2_ASAP7_75t_R --replacement INVx2_ASAP7_75t_R --registers 0
	$(call eq_job,$(EQ_LANE_JOB),$(EQ_CASE_DIR),$(EQ_CASE_WALL))
	$(call eq_refute,$(EQ_CASE_DIR))

ci-equivalence: netlist-lane ci-equivalence-case
	$(call eq_job,$(EQ_LANE_JOB),$(EQ_LANE_DIR),$(EQ_PROOF_WALL))
	$(call eq_prove,$(EQ_LANE_DIR))

# ------------------------------------------------------------------------------
# Continuous integration steps
# ------------------------------------------------------------------------------

include $(REPO)/ci.mk

# ------------------------------------------------------------------------------
# Netlist simulation
# ------------------------------------------------------------------------------

include $(REPO)/tools/netsim.mk

.PHONY: netsim netsim-scan netsim-reset netsim-rate netsim-latency netsim-cases
.PHONY: netsim-scan-lane-placed netsim-scan-lane-final netsim-scan-top-placed netsim-scan-top-final
.PHONY: netsim-reset-lane-rtl netsim-reset-lane-synth netsim-reset-lane-placed netsim-reset-lane-final
.PHONY: netsim-reset-top-rtl netsim-reset-top-placed netsim-reset-top-final
.PHONY: netsim-rate-lane-placed netsim-rate-lane-final netsim-latency-lane-placed netsim-latency-lane-final
.PHONY: netsim-scan-case netsim-reset-case netsim-rate-case netsim-latency-case

# The checks take the netlists that the flow has left and fail where one is
# missing, so make signoff runs them after the flow and the sign-off command.
NETSIM_DIR          := $(BUILD)/netsim
NETSIM_LANE_SYNTH   := $(LANE_NET)
NETSIM_LANE_PLACED  := $(NETSIM_DIR)/lane_placed.v
NETSIM_LANE_FINAL   := $(LANE_BASE)/6_final.v
NETSIM_TOP_PLACED   := $(NETSIM_DIR)/top_placed.v
NETSIM_TOP_FINAL    := $(TOP_BASE)/6_final.v
NETSIM_SRAM         := sim/fakeregfile_128x64.sv
NETSIM_LANE_RTL     := $(call list_files,rtl/lane.f)
NETSIM_TOP_RTL      := $(call list_files,rtl/top.f) $(NETSIM_SRAM)
NETSIM_BENCH_MODEL  := model/pam4_pkg.sv model/phy_source_pkg.sv model/lane_model_pkg.sv model/hist_model_pkg.sv \
                       tb/csr_bus_if.sv tb/axi_lite_if.sv tb/redshank_tb_pkg.sv tb/phy_lane.sv

# The platform has simulation models of the RVT cells only. The LVT and
# SLVT cells have the same functions, so each gets a renamed copy.
NETSIM_CELLS := $(foreach vt,R L SL,$(NETSIM_DIR)/cells/cells_$(vt).v)

$(NETSIM_DIR)/cells/cells_%.v:
	mkdir -p $(@D)
	for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; done > $@

# Placed netlists, written from the database after the chains are stitched.
# Tap cells have no function and no model.
netsim_write = mkdir -p $(@D) && STAGE_ODB=$(1) NETLIST_FILE=$@ NETLIST_COPY=$@.copy \
	NETLIST_REMOVE_CELLS='TAPCELL*' NETLIST_REMOVE_PORTS= \
	$(call pnr_script,$(REPO)/flow/scripts/write_netlist.tcl,$@.log)

$(NETSIM_LANE_PLACED): $(LANE_BASE)/3_3_place_gp.odb
	$(call netsim_write,$<)

$(NETSIM_TOP_PLACED): $(TOP_BASE)/3_3_place_gp.odb
	$(call netsim_write,$<)

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# The chains are traced in the netlist, through the lanes at the top, and
# the bench shifts a walking one, its complement and random bits through
# all eight at once: $(call scan_check,TOP,NETLISTS,NAME,OPTIONS)
scan_trace = mkdir -p $(NETSIM_DIR) && scripts/scan_chains --top $(1) $(addprefix --netlist ,$(2)) \
	$(addprefix --cells ,$(NETSIM_CELLS) $(NETSIM_SRAM)) --plusargs $(NETSIM_DIR)/$(3).args \
	--report $(NETSIM_DIR)/$(3).chains $(NETSIM_SCAN_SPARES)
scan_check = $(call scan_trace,$(1),$(2),$(3)) && \
	$(call netsim_run,scan_shift_tb,$(NETSIM_CELLS) $(NETSIM_SRAM) $(2) tests/netsim/scan_shift_tb.sv,$(NETSIM_DIR)/$(3).log,$(call netsim_arguments,$(NETSIM_DIR)/$(3).args) $(4))

netsim-scan-lane-placed: $(NETSIM_CELLS) $(NETSIM_LANE_PLACED)
	$(call scan_check,redshank_lane,$(NETSIM_LANE_PLACED),scan_lane_placed)

netsim-scan-lane-final: $(NETSIM_CELLS) $(NETSIM_LANE_FINAL)
	$(call scan_check,redshank_lane,$(NETSIM_LANE_FINAL),scan_lane_final)

netsim-scan-top-placed: $(NETSIM_CELLS) $(NETSIM_TOP_PLACED) $(NETSIM_LANE_FINAL)
	$(call scan_check,redshank,$(NETSIM_TOP_PLACED) $(NETSIM_LANE_FINAL),scan_top_placed,$(NETSIM_SCAN_TOP))

netsim-scan-top-final: $(NETSIM_CELLS) $(NETSIM_TOP_FINAL) $(NETSIM_LANE_FINAL)
	$(call scan_check,redshank,$(NETSIM_TOP_FINAL) $(NETSIM_LANE_FINAL),scan_top_final,$(NETSIM_SCAN_TOP))

# The check must fail where one scan flop's SE is cut from scan_en.
netsim-scan-case: $(NETSIM_CELLS) $(NETSIM_LANE_PLACED)
	tests/cases/netsim/cut_scan_enable $(NETSIM_LANE_PLACED) $(NETSIM_DIR)/scan_case.v
	$(call scan_trace,redshank_lane,$(NETSIM_DIR)/scan_case.v,scan_case)
	$(call netsim_refute,scan_shift_tb,$(NETSIM_CELLS) $(NETSIM_DIR)/scan_case.v tests/netsim/scan_shift_tb.sv,$(NETSIM_DIR)/scan_case.log,$(call netsim_arguments,$(NETSIM_DIR)/scan_case.args))

# ------------------------------------------------------------------------------
# Outputs known after reset, from an all-X start
# ------------------------------------------------------------------------------

netsim-reset-lane-rtl: $(NETSIM_CELLS)
	mkdir -p $(NETSIM_DIR)
	$(call netsim_run,lane_reset_tb,$(NETSIM_CELLS) $(NETSIM_LANE_RTL) tests/netsim/lane_reset_tb.sv,$(NETSIM_DIR)/reset_lane_rtl.log)

netsim-reset-lane-synth: $(NETSIM_CELLS) $(NETSIM_LANE_SYNTH)
	mkdir -p $(NETSIM_DIR)
	$(call netsim_run,lane_reset_tb,$(NETSIM_CELLS) $(NETSIM_LANE_SYNTH) tests/netsim/lane_reset_tb.sv,$(NETSIM_DIR)/reset_lane_synth.log,$(NETSIM_NETLIST))

netsim-reset-lane-placed: $(NETSIM_CELLS) $(NETSIM_LANE_PLACED)
	$(call netsim_run,lane_reset_tb,$(NETSIM_CELLS) $(NETSIM_LANE_PLACED) tests/netsim/lane_reset_tb.sv,$(NETSIM_DIR)/reset_lane_placed.log,$(NETSIM_NETLIST))

netsim-reset-lane-final: $(NETSIM_CELLS) $(NETSIM_LANE_FINAL)
	mkdir -p $(NETSIM_DIR)
	$(call netsim_run,lane_reset_tb,$(NETSIM_CELLS) $(NETSIM_LANE_FINAL) tests/netsim/lane_reset_tb.sv,$(NETSIM_DIR)/reset_lane_final.log,$(NETSIM_NETLIST))

netsim-reset-top-rtl: $(NETSIM_CELLS)
	mkdir -p $(NETSIM_DIR)
	$(call netsim_run,top_reset_tb,$(NETSIM_CELLS) $(NETSIM_TOP_RTL) tests/netsim/top_reset_tb.sv,$(NETSIM_DIR)/reset_top_rtl.log)

netsim-reset-top-placed: $(NETSIM_CELLS) $(NETSIM_TOP_PLACED) $(NETSIM_LANE_FINAL)
	$(call netsim_run,top_reset_tb,$(NETSIM_CELLS) $(NETSIM_SRAM) $(NETSIM_LANE_FINAL) $(NETSIM_TOP_PLACED) tests/netsim/top_reset_tb.sv,$(NETSIM_DIR)/reset_top_placed.log,$(NETSIM_NETLIST))

netsim-reset-top-final: $(NETSIM_CELLS) $(NETSIM_TOP_FINAL) $(NETSIM_LANE_FINAL)
	mkdir -p $(NETSIM_DIR)
	$(call netsim_run,top_reset_tb,$(NETSIM_CELLS) $(NETSIM_SRAM) $(NETSIM_LANE_FINAL) $(NETSIM_TOP_FINAL) tests/netsim/top_reset_tb.sv,$(NETSIM_DIR)/reset_top_final.log,$(NETSIM_NETLIST))

# The check must fail on a lane whose read data register has no reset.
netsim-reset-case: $(NETSIM_CELLS)
	mkdir -p $(NETSIM_DIR)
	tests/cases/netsim/hold_read_data rtl/lane/lane_regs.sv $(NETSIM_DIR)/lane_regs_case.sv
	$(call netsim_refute,lane_reset_tb,$(NETSIM_CELLS) $(subst rtl/lane/lane_regs.sv,$(NETSIM_DIR)/lane_regs_case.sv,$(NETSIM_LANE_RTL)) tests/netsim/lane_reset_tb.sv,$(NETSIM_DIR)/reset_case.log)

# ------------------------------------------------------------------------------
# Rate switches under traffic, and trigger latency
# ------------------------------------------------------------------------------

# Every flop starts at a random value, so these runs also cover a random
# power-up state. The all-X start is the reset check's (netsim-reset-lane-*).
rate_bench = $(NETSIM_BENCH_MODEL) tests/netsim/lane_rate_tb.sv $(NETSIM_CELLS) $(1)
rate_check = $(call netsim_run,lane_rate_tb,$(call rate_bench,$(1)),$(NETSIM_DIR)/$(2).log,$(NETSIM_NETLIST) $(NETSIM_RANDOM_START) +test=$(3))

netsim-rate-lane-placed: $(NETSIM_CELLS) $(NETSIM_LANE_PLACED)
	$(call rate_check,$(NETSIM_LANE_PLACED),rate_lane_placed,rate)

netsim-rate-lane-final: $(NETSIM_CELLS) $(NETSIM_LANE_FINAL)
	mkdir -p $(NETSIM_DIR)
	$(call rate_check,$(NETSIM_LANE_FINAL),rate_lane_final,rate)

netsim-latency-lane-placed: $(NETSIM_CELLS) $(NETSIM_LANE_PLACED)
	$(call rate_check,$(NETSIM_LANE_PLACED),latency_lane_placed,latency)

netsim-latency-lane-final: $(NETSIM_CELLS) $(NETSIM_LANE_FINAL)
	mkdir -p $(NETSIM_DIR)
	$(call rate_check,$(NETSIM_LANE_FINAL),latency_lane_final,latency)

# The pulse check must fail where the mux enables change on the rising edge.
netsim-rate-case: $(NETSIM_CELLS) $(NETSIM_LANE_PLACED)
	tests/cases/netsim/rising_enable $(NETSIM_LANE_PLACED) $(NETSIM_DIR)/rate_case.v
	$(call netsim_refute,lane_rate_tb,$(call rate_bench,$(NETSIM_DIR)/rate_case.v),$(NETSIM_DIR)/rate_case.log,$(NETSIM_NETLIST) $(NETSIM_RANDOM_START) +test=latency)

# The latency check must fail where err_trigger comes two word clocks late.
netsim-latency-case: $(NETSIM_CELLS) $(NETSIM_LANE_PLACED)
	tests/cases/netsim/delay_trigger $(NETSIM_LANE_PLACED) $(NETSIM_DIR)/latency_case.v
	$(call netsim_refute,lane_rate_tb,$(call rate_bench,$(NETSIM_DIR)/latency_case.v),$(NETSIM_DIR)/latency_case.log,$(NETSIM_NETLIST) $(NETSIM_RANDOM_START) +test=latency)

# ------------------------------------------------------------------------------
# All netlist checks
# ------------------------------------------------------------------------------

netsim-scan: netsim-scan-lane-placed netsim-scan-lane-final netsim-scan-top-placed netsim-scan-top-final
netsim-reset: netsim-reset-lane-rtl netsim-reset-lane-synth netsim-reset-lane-placed netsim-reset-lane-final \
              netsim-reset-top-rtl netsim-reset-top-placed netsim-reset-top-final
netsim-rate: netsim-rate-lane-placed netsim-rate-lane-final
netsim-latency: netsim-latency-lane-placed netsim-latency-lane-final
netsim-cases: netsim-scan-case netsim-reset-case netsim-rate-case netsim-latency-case

netsim: netsim-cases netsim-scan netsim-reset netsim-rate netsim-latency

# ------------------------------------------------------------------------------
# Release 1.1
# ------------------------------------------------------------------------------

include $(REPO)/eco.mk

# ------------------------------------------------------------------------------
# Release 1.2
# ------------------------------------------------------------------------------

include $(REPO)/spare.mk

# ------------------------------------------------------------------------------
# Release 1.3
# ------------------------------------------------------------------------------

include $(REPO)/metal.mk

# ------------------------------------------------------------------------------
# Release 2.0
# ------------------------------------------------------------------------------

include $(REPO)/power.mk
include $(REPO)/power_spare.mk
include $(REPO)/power_proof.mk

# ------------------------------------------------------------------------------
# Release 3.0
# ------------------------------------------------------------------------------

include $(REPO)/grade.mk

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------

include $(REPO)/signoff.mk
include $(REPO)/handoff.mk
