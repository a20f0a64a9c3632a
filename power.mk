# ==============================================================================
# power.mk : release 2.0, release 1.3's function at lower power
# ==============================================================================

.PHONY: power-sources power-lane power-spare-lane power-top power-spare-top power-finish

# Release 2.0 changes the RTL by a patch on a copy of release 1.3's sources,
# and both levels are laid out anew from it by the stages of release 1.0,
# run in a make of their own on the release's folders and settings.
POWER_PATCH     := eco/release_2_0.patch
POWER_DIR       := $(BUILD)/power
POWER_SRC       := $(POWER_DIR)/src
POWER_LANE_DIR  := $(BUILD)/flow_lane_power
POWER_LANE_BASE := $(POWER_LANE_DIR)/results/asap7/lane/base
POWER_TOP_DIR   := $(BUILD)/flow_power
POWER_TOP_BASE  := $(POWER_TOP_DIR)/results/asap7/top/base

POWER_SOURCES_KEY := $(call chain_key,$(METAL_SOURCES_KEY),$(POWER_PATCH))

POWER_LEVELS = LANE_DIR=$(POWER_LANE_DIR) LANE_RTL_DIR=$(POWER_SRC) LANE_EXTRA=flow/lane/power.mk \
               TOP_DIR=$(POWER_TOP_DIR) TOP_RTL_DIR=$(POWER_SRC) TOP_EXTRA=flow/top/power.mk
power_make   = $(MAKE) --no-print-directory $(1) $(POWER_LEVELS) $(2)

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(POWER_DIR)/stamps/sources.$(POWER_SOURCES_KEY): | $(METAL_DIR)/stamps/sources.$(METAL_SOURCES_KEY)
	rm -f $(POWER_DIR)/stamps/sources.*
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC) $(POWER_DIR)/stamps
	cp -r $(METAL_SRC)/. $(POWER_SRC)/
	patch -p1 -d $(POWER_SRC) --no-backup-if-mismatch < $(POWER_PATCH)
	touch $@

power-sources: $(POWER_DIR)/stamps/sources.$(POWER_SOURCES_KEY)

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# The top is laid out against the lane before its spares, whose abstract
# the spares leave as it is and whose timing views they move by at most
# 0.31 ps and 0.05 fF. The top's spare stage and its finish then take the
# lane with its spares. The top's key is the content of the lane's views.
POWER_SPARE_LANE_DIR := $(BUILD)/flow_lane_power_spare
POWER_TOP_LANE       ?= $(POWER_LANE_DIR)
POWER_TOP_LANE_FILES  = $(addprefix $(POWER_TOP_LANE)/,results/asap7/lane/base/redshank_lane.lef \
                        results/asap7/lane/base/6_final.gds views/redshank_lane.v \
                        $(foreach corner,SS TT FF,views/redshank_lane_$(corner).lib))
POWER_TOP_VARS        = TOP_LANE_DIR=$(POWER_TOP_LANE) TOP_LANE_READY= \
                        'TOP_LANE_KEY=$$(call content_key,$(POWER_TOP_LANE_FILES))'

# Each stage of either level, as power-STAGE-LEVEL (power-grt-lane, say).
power-%-lane: power-sources
	$(call power_make,$(patsubst power-%,%,$@))

power-%-top: power-sources
	$(call power_make,$(patsubst power-%,%,$@),$(POWER_TOP_VARS))

power-lane: power-sources
	$(call power_make,views-lane)

power-spare-lane: power-lane
	$(call power_make,power-spare-lane-stages)

power-top: power-lane
	$(call power_make,finish-top,$(POWER_TOP_VARS))

power-spare-top: power-spare-lane power-top
	$(call power_make,power-spare-top-stages,$(POWER_TOP_VARS))

power-finish: power-spare-top

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

.PHONY: signoff-lane-2-0 signoff-top-2-0

signoff-lane-2-0:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_lane_2_0)

signoff-top-2-0:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_level,redshank_2_0)

# ------------------------------------------------------------------------------
# Own checks on release 2.0's layouts
# ------------------------------------------------------------------------------

# The checks of release 1.3, pointed at release 2.0's final lane and top,
# spares included. The netlist benches and the model are release 1.3's,
# unchanged in the patched copy.
POWER_CHECK_DIR   := $(BUILD)/signoff/checks_power
POWER_NETSIM_DIR  := $(BUILD)/netsim_power
POWER_FINAL_LANE  := $(POWER_SPARE_LANE_DIR)/results/asap7/lane/base
POWER_FINAL_TOP   := $(BUILD)/flow_power_spare/results/asap7/top/base
POWER_LANE_FINAL  := $(POWER_FINAL_LANE)/6_final.v
POWER_TOP_FINAL   := $(POWER_FINAL_TOP)/6_final.v
POWER_BENCH       := $(addprefix $(POWER_SRC)/,$(NETSIM_BENCH_MODEL))
POWER_NETLISTS     = NETSIM_DIR=$(POWER_NETSIM_DIR) NETSIM_LANE_FINAL=$(POWER_LANE_FINAL) \
                     NETSIM_TOP_FINAL=$(POWER_TOP_FINAL) NETSIM_SCAN_SPARES="--spares 'spare_g*'"
POWER_STEPS        = power-rtl-proof power-rtl-proof-case power-release-proof power-release-proof-case \
                     power-spares power-views power-flat-timing power-lane-clocks power-layout-lane \
                     power-layout-top power-netsim-scan power-netsim-reset power-netsim-rate-top power-netsim-latency

.PHONY: power-spares power-inventory power-views power-flat-timing power-lane-clocks power-layout-lane power-layout-top power-netsim-scan
.PHONY: power-netsim-reset power-netsim-rate-top power-netsim-latency

# The spare check of both levels, and the committed inventories, in release
# 2.0's make.
power-spares:
	$(call power_make,power-spare-check,$(POWER_TOP_VARS))

power-inventory:
	$(call power_make,power-spare-inventory,$(POWER_TOP_VARS))

# The lane is a drop-in for release 1.3's: its abstract, pins and
# obstructions must be the same, and so must its pins, directions and
# timing arcs. It is laid out anew, so its port timing and pin capacitances
# differ, and are listed for the record but not bounded: the top is laid out
# and signed off with release 2.0's views, and flat timing times the pair.
POWER_VIEW_TOLERANCE = --tolerance-ps 1e9 --tolerance-ff 1e9 --list-over 0.5 0.1
power_views = scripts/compare_views --cell redshank_lane --lef $(METAL_LANE_BASE)/redshank_lane.lef $(1) \
	$(foreach corner,SS TT FF,--lib $(METAL_LANE_DIR)/views/redshank_lane_$(corner).lib $(2)/redshank_lane_$(corner).lib) \
	$(POWER_VIEW_TOLERANCE)

power-views:
	mkdir -p $(POWER_CHECK_DIR)
	$(call power_views,$(POWER_FINAL_LANE)/redshank_lane.lef,$(POWER_SPARE_LANE_DIR)/views) > $(POWER_CHECK_DIR)/views.log 2>&1; \
	status=$$?; grep -v "^CHANGED" $(POWER_CHECK_DIR)/views.log; exit $$status

power-flat-timing:
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(POWER_CHECK_DIR) FLAT_TOP=$(POWER_TOP_FINAL) \
		FLAT_TOP_RC=$(POWER_FINAL_TOP)/6_final.spef FLAT_LANE=$(POWER_LANE_FINAL) FLAT_LANE_RC=$(POWER_FINAL_LANE)/6_final.spef

power-lane-clocks:
	$(MAKE) --no-print-directory lane-clocks CHECKS_DIR=$(POWER_CHECK_DIR) FLAT_LANE=$(POWER_LANE_FINAL) \
		FLAT_LANE_RC=$(POWER_FINAL_LANE)/6_final.spef

power-layout-lane:
	$(MAKE) --no-print-directory layout-lane LAYOUT_LANE_DEF=$(POWER_SPARE_LANE_DIR)/def/6_final.def

power-layout-top:
	$(MAKE) --no-print-directory layout-top LAYOUT_TOP_DEF=$(BUILD)/flow_power_spare/def/6_final.def \
		LAYOUT_LANE_LEF=$(POWER_FINAL_LANE)/redshank_lane.lef

power-netsim-scan:
	$(MAKE) --no-print-directory netsim-scan-lane-final netsim-scan-top-final $(POWER_NETLISTS)

power-netsim-reset: $(NETSIM_CELLS)
	mkdir -p $(POWER_NETSIM_DIR)
	$(call netsim_run,lane_reset_tb,$(NETSIM_CELLS) $(POWER_LANE_FINAL) $(POWER_SRC)/tests/netsim/lane_reset_tb.sv,$(POWER_NETSIM_DIR)/reset_lane_final.log,$(NETSIM_NETLIST))
	$(call netsim_run,top_reset_tb,$(NETSIM_CELLS) $(NETSIM_SRAM) $(POWER_LANE_FINAL) $(POWER_TOP_FINAL) \
		$(POWER_SRC)/tests/netsim/top_reset_tb.sv,$(POWER_NETSIM_DIR)/reset_top_final.log,$(NETSIM_NETLIST))

power-netsim-rate-top: $(NETSIM_CELLS)
	mkdir -p $(POWER_NETSIM_DIR)
	$(call netsim_run,top_rate_tb,$(POWER_BENCH) $(POWER_SRC)/tests/netsim/top_rate_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAM) \
		$(POWER_LANE_FINAL) $(POWER_TOP_FINAL),$(POWER_NETSIM_DIR)/rate_top_final.log,$(call rate_top_options,$(RATE_TOP_SWITCHES),$(RATE_TOP_LANES)))

# Trigger latency with the loss-of-lock case, which release 1.2's lane fails
# (metal-netsim-latency-case).
power-netsim-latency: $(NETSIM_CELLS)
	mkdir -p $(POWER_NETSIM_DIR)
	$(call netsim_run,lane_rate_tb,$(POWER_BENCH) $(POWER_SRC)/tests/netsim/lane_rate_tb.sv $(NETSIM_CELLS) $(POWER_LANE_FINAL),$(POWER_NETSIM_DIR)/latency_lane_final.log,$(NETSIM_NETLIST) $(NETSIM_RANDOM_START) +test=latency)

# ------------------------------------------------------------------------------
# Power by unit
# ------------------------------------------------------------------------------

# Sign-off's power of each level by unit, for release 1.3 and release 2.0,
# from the sign-off runs in SIGNOFF_DIR. The top's table adds the lanes at
# their own run's figure and the SRAMs at the limits' 3.0 mW, as sign-off
# does, so both totals must equal sign-off's power_mw.
POWER_UNITS_DIR := $(BUILD)/signoff/power_units
power_units = scripts/power_units --level $(1) --instances $(SIGNOFF_DIR)/$(2)/power/instances.tsv \
	--netlist $(3) --report $(SIGNOFF_DIR)/$(2)/report.json $(4) --tsv $(POWER_UNITS_DIR)/$(2).tsv \
	> $(POWER_UNITS_DIR)/$(2).txt

.PHONY: power-units power-units-case

power-units:
	mkdir -p $(POWER_UNITS_DIR)
	$(call power_units,lane,redshank_lane_1_3,$(METAL_LANE_FINAL))
	$(call power_units,top,redshank_1_3,$(METAL_TOP_FINAL),--macro-mw redshank_lane=$(SIGNOFF_DIR)/redshank_lane_1_3/report.json \
		--macro-mw fakeregfile_128x64=3.0)
	$(call power_units,lane,redshank_lane_2_0,$(POWER_LANE_FINAL))
	$(call power_units,top,redshank_2_0,$(POWER_TOP_FINAL),--macro-mw redshank_lane=$(SIGNOFF_DIR)/redshank_lane_2_0/report.json \
		--macro-mw fakeregfile_128x64=3.0)
	for run in redshank_lane_1_3 redshank_1_3 redshank_lane_2_0 redshank_2_0; do \
		sed 's:$(REPO)/::g' $(POWER_UNITS_DIR)/$$run.txt > runs/power_units_$$run.txt; done

# The breakdown must stop on a power table line without its total and on an
# instance that the netlist lacks.
power-units-case:
	mkdir -p $(POWER_UNITS_DIR)/case
	tests/cases/power_units/drop_column $(SIGNOFF_DIR)/redshank_lane_2_0/power/instances.tsv $(POWER_UNITS_DIR)/case/instances.tsv
	! scripts/power_units --level lane --instances $(POWER_UNITS_DIR)/case/instances.tsv --netlist $(POWER_LANE_FINAL) \
		> $(POWER_UNITS_DIR)/case/drop_column.log 2>&1
	grep -q "cannot parse" $(POWER_UNITS_DIR)/case/drop_column.log
	tests/cases/power_units/drop_instance $(POWER_LANE_FINAL) $(POWER_UNITS_DIR)/case/6_final.v
	! scripts/power_units --level lane --instances $(SIGNOFF_DIR)/redshank_lane_2_0/power/instances.tsv \
		--netlist $(POWER_UNITS_DIR)/case/6_final.v > $(POWER_UNITS_DIR)/case/drop_instance.log 2>&1
	grep -q "is not in" $(POWER_UNITS_DIR)/case/drop_instance.log
	@echo "power breakdown rejects a line without its total and an instance missing from the netlist"

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Release 2.0's routed lane and top, and the lane's accumulator clock gates
# with their registers, drawn in the tool's window off screen.
POWER_PICTURE_LEFS = $(PICTURE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(POWER_FINAL_LANE)/redshank_lane.lef

.PHONY: power-pictures

power-pictures:
	mkdir -p $(POWER_CHECK_DIR)/pictures
	$(call picture,$(POWER_SPARE_LANE_DIR)/def/6_final.def,$(REPO)/runs/power_lane.png,$(PICTURE_CELL_LEFS),$(POWER_CHECK_DIR)/pictures/lane.log)
	$(call picture,$(BUILD)/flow_power_spare/def/6_final.def,$(REPO)/runs/power_top.png,$(POWER_PICTURE_LEFS),$(POWER_CHECK_DIR)/pictures/top.log,PICTURE_RESOLUTION=0.25)
	PICTURE_DEF=$(POWER_SPARE_LANE_DIR)/def/6_final.def PICTURE_PNG=$(REPO)/runs/power_gates.png PICTURE_LEFS="$(PICTURE_CELL_LEFS)" \
	PICTURE_GATES='*u_total_gate*' PICTURE_RESOLUTION=0.08 \
	$(call gui_script,$(REPO)/flow/scripts/gate_picture.tcl,$(POWER_CHECK_DIR)/pictures/gates.log)
	tail -n 1 $(POWER_CHECK_DIR)/pictures/gates.log
