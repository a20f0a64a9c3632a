# ==============================================================================
# eco.mk : release 1.1, a functional change of the routed top
# ==============================================================================

.PHONY: eco-sources eco-synth eco-union eco-change eco-finish eco-picture

# Release 1.0's sources stay as they are. The change is a patch, applied to a
# copy of them, and its layout starts from release 1.0's final database.
ECO_PATCH     := eco/release_1_1.patch
ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_NET       := $(ECO_DIR)/synth/redshank.v
ECO_FLOW_DIR  := $(BUILD)/flow_eco
ECO_BASE      := $(ECO_FLOW_DIR)/results/asap7/top/base
ECO_COPIED    := rtl tb model sim
ECO_SOURCES   := $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f | sort)

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

ECO_SOURCES_KEY := $(call content_key,$(ECO_SOURCES))
ECO_SYNTH_KEY   := $(call chain_key,$(ECO_SOURCES_KEY),$(TOP_SDCS) tools/synth.tcl tools/tools.mk)
ECO_UNION_KEY   := $(call chain_key,$(ECO_SYNTH_KEY) $(TOP_FINISH_KEY),flow/scripts/eco_dump.tcl flow/scripts/eco_union.tcl)
ECO_CHANGE_KEY  := $(call stage_key,$(ECO_UNION_KEY),flow/scripts/eco_change.tcl flow/scripts/eco_slvt.tcl \
                   flow/scripts/grt_setup.tcl tools/eco_route.tcl tools/eco_netlist.tcl,$(TOP_CONFIG),ECO)
ECO_FINISH_KEY  := $(call stage_key,$(ECO_CHANGE_KEY),$(FLOW_FINISH),$(TOP_CONFIG),Finish)

ECO_STAMP  = $(ECO_DIR)/stamps/$(1).$(ECO_$(shell echo $(1) | tr a-z A-Z)_KEY)
ECO_STAGES = sources synth union change finish
eco_reset  = rm -f $(foreach stage,$(wordlist $(1),99,$(ECO_STAGES)),$(ECO_DIR)/stamps/$(stage).*)
eco_orfs   = $(call orfs,$(REPO)/flow/top/config.mk,$(ECO_FLOW_DIR),$(1),$(TOP_ORFS_VARS) $(2))

# ------------------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------------------

$(call ECO_STAMP,sources):
	$(call eco_reset,1)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_DIR)/stamps
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# File lists name their files from the root of the sources, so synthesis
# runs in the copy.
$(call ECO_STAMP,synth): | $(call ECO_STAMP,sources)
	$(call eco_reset,2)
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	cd $(ECO_SRC) && $(call synthesize,redshank,rtl/top.f,$(REPO)/$(TOP_SDC),$(ECO_DIR)/synth,blackbox=redshank_lane macro_lib=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)
	touch $@

# ------------------------------------------------------------------------------
# Reference netlist of the change
# ------------------------------------------------------------------------------

ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LANE_BASE)/redshank_lane.lef

$(call ECO_STAMP,union): | $(call ECO_STAMP,synth) $(call TOP_STAMP,finish)
	$(call eco_reset,3)
	rm -rf $(ECO_DIR)/union
	mkdir -p $(ECO_DIR)/union
	ECO_LEFS="$(ECO_LEFS)" ECO_NETLIST=$(ECO_NET) ECO_DUMP=$(ECO_DIR)/union/synth.txt DESIGN_NAME=redshank \
	$(call pnr_script,$(REPO)/flow/scripts/eco_dump.tcl,$(ECO_DIR)/union/dump.log)
	ECO_START_DB=$(TOP_BASE)/6_final.odb ECO_DUMP=$(ECO_DIR)/union/synth.txt ECO_UNION=$(ECO_DIR)/union/union.v \
	$(call pnr_script,$(REPO)/flow/scripts/eco_union.tcl,$(ECO_DIR)/union/union.log)
	touch $@

# ------------------------------------------------------------------------------
# Change on release 1.0's final database, then the finish of the flow
# ------------------------------------------------------------------------------

ECO_CHANGE_VARS = ECO_TOOL_TCL=$(REPO)/tools/eco_route.tcl ECO_NETLIST_TCL=$(REPO)/tools/eco_netlist.tcl \
                  ECO_UNION=$(ECO_DIR)/union/union.v

$(call ECO_STAMP,change): | $(call ECO_STAMP,union)
	$(call eco_reset,4)
	rm -rf $(ECO_FLOW_DIR)
	mkdir -p $(ECO_BASE) $(ECO_FLOW_DIR)/def
	cp $(TOP_BASE)/6_final.odb $(ECO_BASE)/5_0_start.odb
	cp $(TOP_BASE)/6_final.sdc $(ECO_BASE)/5_0_start.sdc
	$(call eco_orfs,run,RUN_SCRIPT=$(REPO)/flow/scripts/eco_change.tcl RUN_LOG_NAME_STEM=5_4_change $(ECO_CHANGE_VARS))
	cp $(ECO_BASE)/5_0_start.sdc $(ECO_BASE)/5_route.sdc
	$(call stage_def,$(ECO_FLOW_DIR),top,5_route)
	touch $@

$(call ECO_STAMP,finish): | $(call ECO_STAMP,change)
	$(call eco_reset,5)
	$(call eco_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call stage_def,$(ECO_FLOW_DIR),top,6_final)
	$(call eco_orfs,do-gds)
	touch $@

eco-sources: $(call ECO_STAMP,sources)
eco-synth: $(call ECO_STAMP,synth)
eco-union: $(call ECO_STAMP,union)
eco-change: $(call ECO_STAMP,change)
eco-finish: $(call ECO_STAMP,finish)

eco-picture: eco-finish
	mkdir -p $(ECO_FLOW_DIR)/picture
	$(call picture,$(ECO_FLOW_DIR)/def/6_final.def,$(REPO)/runs/eco_routed.png,$(TOP_PICTURE_LEFS),$(ECO_FLOW_DIR)/picture/routed.log,PICTURE_RESOLUTION=0.25)
