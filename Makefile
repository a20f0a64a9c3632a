# ==============================================================================
# Makefile : synthesis and placement of the lane and the top
# ==============================================================================

REPO    := $(abspath .)
BUILD   := $(REPO)/build
THREADS ?= 4

ifeq ($(filter $(THREADS),4 8),)
$(error THREADS must be 4 or 8)
endif

include $(REPO)/tools/tools.mk
include $(REPO)/flow/common.mk

.PHONY: all synth-lane floorplan-lane place-lane abstract-lane
.PHONY: synth-top floorplan-top place-top picture-top ci-flow check-lane check-top check-floorplan-case

all: place-lane place-top

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A stage runs again only when the content of its inputs, or the key of the
# stage before it, has changed. Each finished stage leaves a stamp named by
# its key.
content_key = $(shell cat $(sort $(1)) /dev/null 2>/dev/null | sha256sum | cut -c1-16)
chain_key   = $(shell echo $(1) $(call content_key,$(2)) | sha256sum | cut -c1-16)
list_files  = $(shell sed -e 's://.*::' -e 's:^\s*\#.*::' $(1) 2>/dev/null | tr ' \t' '\n\n' | grep -v '^[-+]' | grep .)

FLOW_COMMON  = flow/common.mk flow/scripts/corner.tcl flow/scripts/scan_cells.tcl \
               flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl flow/scripts/pin_rows.tcl \
               flow/scripts/floorplan_plan.tcl tools/tools.mk
FLOW_PLACE   = flow/common.mk flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl flow/scripts/corner.tcl tools/tools.mk

CELL_LEFS    = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

stage_def    = STAGE_ODB=$(1)/results/asap7/$(2)/base/$(3).odb STAGE_DEF=$(1)/def/$(3).def \
               $(call pnr_script,$(REPO)/flow/scripts/write_def.tcl,$(1)/def/$(3).log)

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

LANE_DIR    := $(BUILD)/flow_lane
LANE_NET    := $(LANE_DIR)/synth/redshank_lane.v
LANE_SDC    := constraints/lane/flow.sdc
LANE_INPUTS := rtl/lane.f $(call list_files,rtl/lane.f) $(wildcard rtl/*/*.svh) $(LANE_SDC) tools/synth.tcl tools/tools.mk

LANE_SYNTH_KEY := $(call content_key,$(LANE_INPUTS))
LANE_FLOOR_KEY := $(call chain_key,$(LANE_SYNTH_KEY),$(FLOW_COMMON) flow/lane/config.mk \
                  flow/scripts/lane_floorplan.tcl flow/scripts/lane_pins.tcl flow/scripts/lane_pdn.tcl)
LANE_PLACE_KEY := $(call chain_key,$(LANE_FLOOR_KEY),$(FLOW_PLACE) flow/lane/config.mk)

LANE_ORFS_VARS := SYNTH_NETLIST_FILES=$(LANE_NET)

$(LANE_DIR)/stamps/synth.$(LANE_SYNTH_KEY):
	rm -rf $(LANE_DIR)/synth $(LANE_DIR)/stamps/synth.*
	mkdir -p $(LANE_DIR)/synth $(LANE_DIR)/stamps
	$(call synthesize,redshank_lane,$(REPO)/rtl/lane.f,$(REPO)/$(LANE_SDC),$(LANE_DIR)/synth)
	touch $@

# The flow SDC reads its neighbours from its own folder, so the copy that the
# flow keeps only sources it.
$(LANE_DIR)/stamps/floorplan.$(LANE_FLOOR_KEY): | $(LANE_DIR)/stamps/synth.$(LANE_SYNTH_KEY)
	rm -f $(LANE_DIR)/stamps/floorplan.* $(LANE_DIR)/stamps/place.* $(LANE_DIR)/stamps/abstract.*
	mkdir -p $(LANE_DIR)/def
	$(call orfs,$(REPO)/flow/lane/config.mk,$(LANE_DIR),do-yosys,$(LANE_ORFS_VARS))
	echo "source $(REPO)/$(LANE_SDC)" > $(LANE_DIR)/results/asap7/lane/base/1_2_yosys.sdc
	$(call orfs,$(REPO)/flow/lane/config.mk,$(LANE_DIR),do-1_synth do-floorplan,$(LANE_ORFS_VARS))
	$(call stage_def,$(LANE_DIR),lane,2_floorplan)
	touch $@

$(LANE_DIR)/stamps/place.$(LANE_PLACE_KEY): | $(LANE_DIR)/stamps/floorplan.$(LANE_FLOOR_KEY)
	rm -f $(LANE_DIR)/stamps/place.* $(LANE_DIR)/stamps/abstract.*
	$(call orfs,$(REPO)/flow/lane/config.mk,$(LANE_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(LANE_ORFS_VARS))
	$(call stage_def,$(LANE_DIR),lane,3_1_place_gp_skip_io)
	$(call stage_def,$(LANE_DIR),lane,3_3_place_gp)
	touch $@

$(LANE_DIR)/stamps/abstract.$(LANE_PLACE_KEY): | $(LANE_DIR)/stamps/place.$(LANE_PLACE_KEY)
	$(call orfs,$(REPO)/flow/lane/config.mk,$(LANE_DIR),do-generate_abstract,$(LANE_ORFS_VARS) ABSTRACT_SOURCE=3_3_place_gp)
	touch $@

synth-lane: $(LANE_DIR)/stamps/synth.$(LANE_SYNTH_KEY)
floorplan-lane: $(LANE_DIR)/stamps/floorplan.$(LANE_FLOOR_KEY)
place-lane: $(LANE_DIR)/stamps/place.$(LANE_PLACE_KEY)
abstract-lane: $(LANE_DIR)/stamps/abstract.$(LANE_PLACE_KEY)

check-lane: place-lane
	scripts/check_floorplan lane $(LANE_DIR)/def/3_3_place_gp.def --config flow/lane/config.mk $(CELL_LEFS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_DIR    := $(BUILD)/flow_top
TOP_NET    := $(TOP_DIR)/synth/redshank.v
TOP_SDC    := constraints/top/flow.sdc
TOP_INPUTS := rtl/top.f $(call list_files,rtl/top.f) $(wildcard rtl/*/*.svh) $(TOP_SDC) tools/synth.tcl tools/tools.mk
LANE_VIEWS := $(LANE_DIR)/results/asap7/lane/base

TOP_SYNTH_KEY := $(call content_key,$(TOP_INPUTS))
TOP_FLOOR_KEY := $(call chain_key,$(TOP_SYNTH_KEY) $(LANE_PLACE_KEY),$(FLOW_COMMON) flow/top/config.mk \
                 flow/scripts/top_floorplan.tcl flow/scripts/top_pins.tcl flow/scripts/top_macros.tcl \
                 flow/scripts/top_pdn.tcl flow/scripts/m7_reserve.tcl)
TOP_PLACE_KEY := $(call chain_key,$(TOP_FLOOR_KEY),$(FLOW_PLACE) flow/top/config.mk)

TOP_ORFS_VARS := SYNTH_NETLIST_FILES=$(TOP_NET) \
                 LANE_LEF=$(LANE_VIEWS)/redshank_lane.lef LANE_LIB=$(LANE_VIEWS)/redshank_lane_typ.lib

$(TOP_DIR)/stamps/synth.$(TOP_SYNTH_KEY):
	rm -rf $(TOP_DIR)/synth $(TOP_DIR)/stamps/synth.*
	mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/stamps
	$(call synthesize,redshank,$(REPO)/rtl/top.f,$(REPO)/$(TOP_SDC),$(TOP_DIR)/synth,blackbox=redshank_lane macro_lib=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)
	touch $@

$(TOP_DIR)/stamps/floorplan.$(TOP_FLOOR_KEY): | $(TOP_DIR)/stamps/synth.$(TOP_SYNTH_KEY) $(LANE_DIR)/stamps/abstract.$(LANE_PLACE_KEY)
	rm -f $(TOP_DIR)/stamps/floorplan.* $(TOP_DIR)/stamps/place.*
	mkdir -p $(TOP_DIR)/def
	$(call orfs,$(REPO)/flow/top/config.mk,$(TOP_DIR),do-yosys,$(TOP_ORFS_VARS))
	echo "source $(REPO)/$(TOP_SDC)" > $(TOP_DIR)/results/asap7/top/base/1_2_yosys.sdc
	$(call orfs,$(REPO)/flow/top/config.mk,$(TOP_DIR),do-1_synth do-floorplan,$(TOP_ORFS_VARS))
	$(call stage_def,$(TOP_DIR),top,2_floorplan)
	touch $@

$(TOP_DIR)/stamps/place.$(TOP_PLACE_KEY): | $(TOP_DIR)/stamps/floorplan.$(TOP_FLOOR_KEY)
	rm -f $(TOP_DIR)/stamps/place.*
	$(call orfs,$(REPO)/flow/top/config.mk,$(TOP_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(TOP_ORFS_VARS))
	$(call stage_def,$(TOP_DIR),top,3_1_place_gp_skip_io)
	$(call stage_def,$(TOP_DIR),top,3_3_place_gp)
	touch $@

synth-top: $(TOP_DIR)/stamps/synth.$(TOP_SYNTH_KEY)
floorplan-top: $(TOP_DIR)/stamps/floorplan.$(TOP_FLOOR_KEY)
place-top: $(TOP_DIR)/stamps/place.$(TOP_PLACE_KEY)

check-top: place-top
	scripts/check_floorplan top $(TOP_DIR)/def/3_3_place_gp.def --config flow/top/config.mk $(CELL_LEFS) \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(LANE_VIEWS)/redshank_lane.lef

picture-top: place-top
	mkdir -p $(TOP_DIR)/picture
	PICTURE_DEF=$(TOP_DIR)/def/3_3_place_gp.def PICTURE_PNG=$(REPO)/runs/top_placed.png \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LANE_VIEWS)/redshank_lane.lef" \
	$(call picture_script,$(REPO)/flow/scripts/picture.tcl,$(TOP_DIR)/picture/picture.log)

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

include $(REPO)/tools/eqcheck.mk

.PHONY: netlist-lane ci-eqcheck ci-eqcheck-case

# The prover takes no path through a symbolic link, so the build folder is
# resolved. Its inputs lie one folder below its own.
EQ_LANE_DIR = $(realpath $(BUILD))/eq_lane
EQ_CASE_DIR = $(realpath $(BUILD))/eq_lane_case
EQ_INPUTS   = $(EQ_LANE_DIR)/inputs

netlist-lane: place-lane
	rm -rf $(EQ_LANE_DIR)
	mkdir -p $(EQ_INPUTS)
	STAGE_ODB=$(LANE_DIR)/results/asap7/lane/base/3_3_place_gp.odb \
	NETLIST_FILE=$(EQ_LANE_DIR)/redshank_lane_placed.v NETLIST_COPY=$(EQ_INPUTS)/lane.v \
	NETLIST_REMOVE_CELLS='TAPCELL*' NETLIST_REMOVE_PORTS='scan_out*' \
	$(call pnr_script,$(REPO)/flow/scripts/write_netlist.tcl,$(EQ_LANE_DIR)/write_netlist.log)
	$(call eq_reference,redshank_lane,rtl/lane.f,scan_out,$(EQ_INPUTS)/reference.v)
	cp -r $(LANE_DIR)/synth/stages $(EQ_INPUTS)/stages

# The check must find the gate that the case inverts.
ci-eqcheck-case: netlist-lane
	rm -rf $(EQ_CASE_DIR)
	mkdir -p $(EQ_CASE_DIR)
	cp -r $(EQ_INPUTS) $(EQ_CASE_DIR)/inputs
	tests/cases/equivalence/invert_gate $(EQ_INPUTS)/lane.v $(EQ_CASE_DIR)/inputs/lane.v
	$(call eq_job,$(EQ_LANE_JOB),$(EQ_CASE_DIR),$(EQ_CASE_WALL))
	$(call eq_refute,$(EQ_CASE_DIR))

ci-eqcheck: netlist-lane ci-eqcheck-case
	$(call eq_job,$(EQ_LANE_JOB),$(EQ_LANE_DIR),$(EQ_PROOF_WALL))
	$(call eq_prove,$(EQ_LANE_DIR))
