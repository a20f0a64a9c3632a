# ==============================================================================
# eco.mk : release 1.1, a functional change of the routed top
# ==============================================================================

.PHONY: eco-sources eco-synth eco-union eco-change eco-finish eco-picture eco-change-cases

# Release 1.0's sources stay as they are. The change is a patch, applied to a
# copy of them, and its layout starts from release 1.0's final database.
ECO_PATCH     := eco/release_1_1.patch
ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_NET       := $(ECO_DIR)/synth/redshank.v
ECO_FLOW_DIR  := $(BUILD)/flow_eco
ECO_BASE      := $(ECO_FLOW_DIR)/results/asap7/top/base
ECO_COPIED    := rtl tb model sim tests/netsim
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
	$(foreach folder,$(ECO_COPIED),mkdir -p $(ECO_SRC)/$(folder) && cp -r $(folder)/. $(ECO_SRC)/$(folder)/ &&) true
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
                  ECO_UNION=$(ECO_DIR)/union/union.v ECO_REPAIR_ROUNDS=2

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

# The stage must fail with timing left unrepaired, and with the SRAM pin
# edges left open to the router: $(call eco_case,NAME,VARIABLES,MESSAGE).
ECO_CASE_DIR := $(BUILD)/eco_case
eco_case = rm -rf $(ECO_CASE_DIR)/$(1) && mkdir -p $(ECO_CASE_DIR)/$(1)/results/asap7/top/base && \
	cp $(TOP_BASE)/6_final.odb $(ECO_CASE_DIR)/$(1)/results/asap7/top/base/5_0_start.odb && \
	cp $(TOP_BASE)/6_final.sdc $(ECO_CASE_DIR)/$(1)/results/asap7/top/base/5_0_start.sdc && \
	! $(call orfs,$(REPO)/flow/top/config.mk,$(ECO_CASE_DIR)/$(1),run,$(TOP_ORFS_VARS) \
	RUN_SCRIPT=$(REPO)/flow/scripts/eco_change.tcl RUN_LOG_NAME_STEM=5_4_change $(ECO_CHANGE_VARS) $(2)) \
	> $(ECO_CASE_DIR)/$(1).log 2>&1 && \
	grep "$(3)" $(ECO_CASE_DIR)/$(1)/logs/asap7/top/base/5_4_change.log

eco-change-cases: $(call ECO_STAMP,union)
	$(call eco_case,no_repair,ECO_REPAIR_ROUNDS=0,eco_change: [0-9]* violations left)
	$(call eco_case,open_pin_edges,MACRO_PIN_MASTERS=,eco_change: [0-9]* routing violations left)
	@echo "the change stage rejects unrepaired timing and routing markers at the SRAM pins"

eco-sources: $(call ECO_STAMP,sources)
eco-synth: $(call ECO_STAMP,synth)
eco-union: $(call ECO_STAMP,union)
eco-change: $(call ECO_STAMP,change)
eco-finish: $(call ECO_STAMP,finish)

# The whole top, and the area of the change with the added cells
# highlighted, which needs the tool's window, drawn off screen.
eco-picture: eco-finish
	mkdir -p $(ECO_FLOW_DIR)/picture
	$(call picture,$(ECO_FLOW_DIR)/def/6_final.def,$(REPO)/runs/eco_routed.png,$(TOP_PICTURE_LEFS),$(ECO_FLOW_DIR)/picture/routed.log,PICTURE_RESOLUTION=0.25)
	PICTURE_DEF=$(ECO_FLOW_DIR)/def/6_final.def PICTURE_PNG=$(REPO)/runs/eco_change.png PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	PICTURE_CHANGES=$(ECO_FLOW_DIR)/reports/asap7/top/base/5_4_change_cells.txt \
	$(call gui_script,$(REPO)/flow/scripts/eco_picture.tcl,$(ECO_FLOW_DIR)/picture/change.log)

# ------------------------------------------------------------------------------
# Own checks on the changed layout
# ------------------------------------------------------------------------------

.PHONY: eco-flat-timing eco-layout-top eco-netsim-scan eco-netsim-reset eco-netsim-reset-run eco-netsim-rate-top
.PHONY: eco-netsim-latency

# The checks of release 1.0, pointed at the changed top. The lane is release
# 1.0's, and its trigger latency is measured on its own netlist. The reset
# bench comes from the patched copy, since it reads the new ID.
ECO_CHECKS_DIR := $(BUILD)/signoff/checks_eco
ECO_NETSIM_DIR := $(BUILD)/netsim_eco
ECO_TOP_FINAL  := $(ECO_BASE)/6_final.v
ECO_STEPS       = eco-flat-timing eco-layout-top eco-netsim-scan eco-netsim-reset eco-netsim-rate-top eco-netsim-latency

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(ECO_CHECKS_DIR) FLAT_TOP=$(ECO_TOP_FINAL) \
		FLAT_TOP_RC=$(ECO_BASE)/6_final.spef

eco-layout-top:
	$(MAKE) --no-print-directory layout-top LAYOUT_TOP_DEF=$(ECO_FLOW_DIR)/def/6_final.def

eco-netsim-scan:
	$(MAKE) --no-print-directory netsim-scan-top-final NETSIM_DIR=$(ECO_NETSIM_DIR) NETSIM_TOP_FINAL=$(ECO_TOP_FINAL)

eco-netsim-reset:
	$(MAKE) --no-print-directory eco-netsim-reset-run NETSIM_DIR=$(ECO_NETSIM_DIR)

eco-netsim-reset-run: $(NETSIM_CELLS)
	$(call netsim_run,top_reset_tb,$(NETSIM_CELLS) $(NETSIM_SRAM) $(NETSIM_LANE_FINAL) $(ECO_TOP_FINAL) \
		$(ECO_SRC)/tests/netsim/top_reset_tb.sv,$(NETSIM_DIR)/reset_top_final.log,$(NETSIM_NETLIST))

eco-netsim-rate-top:
	$(MAKE) --no-print-directory netsim-rate-top NETSIM_DIR=$(ECO_NETSIM_DIR) RATE_TOP_NETLIST=$(ECO_TOP_FINAL)

eco-netsim-latency:
	$(MAKE) --no-print-directory netsim-latency-lane-final NETSIM_DIR=$(ECO_NETSIM_DIR)
