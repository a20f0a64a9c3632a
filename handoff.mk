# ==============================================================================
# handoff.mk : views of both levels for chip integration
# ==============================================================================

.PHONY: handoff handoff-copies handoff-layout handoff-liberty handoff-sdc handoff-sdc-check handoff-sdc-case

# The views are built from the flow's own folders: release 3.0's lane and
# top with their spares, in the grade's modes. Release 2.0's come from
# POWER_SPARE_LANE_DIR and flow_power_spare with HANDOFF_FLOW=power-finish,
# HANDOFF_MODES='func_106 func_53 shift', HANDOFF_CASE_MODE=func_106 and
# HANDOFF_TOP_SDC=constraints/top/flow.sdc, and release 1.3's likewise from
# METAL_LANE_DIR and METAL_TOP_DIR with HANDOFF_FLOW=metal-finish. These can
# be pointed at copies, with HANDOFF_FLOW emptied so that the flow is not
# run again.
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(BUILD)/handoff_work
HANDOFF_LANE_DIR ?= $(GRADE_SPARE_LANE_DIR)
HANDOFF_TOP_DIR  ?= $(GRADE_SPARE_TOP_DIR)
HANDOFF_FLOW     ?= grade-finish
HANDOFF_TOP_SDC  ?= $(GRADE_TOP_SDC)
HANDOFF_CASE_MODE ?= func_112

HANDOFF_MODES   ?= func_112 func_56 shift
HANDOFF_CORNERS  = SS TT FF
HANDOFF_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

HANDOFF_LEVELS   = lane top
handoff_design_lane = redshank_lane
handoff_design_top  = redshank
handoff_base_lane   = $(HANDOFF_LANE_DIR)/results/asap7/lane/base
handoff_base_top    = $(HANDOFF_TOP_DIR)/results/asap7/top/base

# Liberty of a level at one corner: $(call handoff_libs,LEVEL,CORNER). The
# top takes the lane's view of the same corner and the SRAM's typical view.
handoff_blocks_top  = $(HANDOFF_LANE_DIR)/views/redshank_lane_$(1).lib $(HANDOFF_SRAM_LIB)
handoff_libs        = $(call corner_libs,$(2)) $(call handoff_blocks_$(1),$(2))

# ------------------------------------------------------------------------------
# Whole hand-off
# ------------------------------------------------------------------------------

# The folder is built afresh, and only a passing SDC check completes it.
handoff: $(HANDOFF_FLOW)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-copies
	$(MAKE) --no-print-directory handoff-layout
	$(MAKE) --no-print-directory handoff-liberty
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-sdc-check
	$(MAKE) --no-print-directory handoff-sdc-case
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Views the flow writes
# ------------------------------------------------------------------------------

# The top's GDS already holds the lane's, and the SRAM cells as the kit
# ships them. The lane's Liberty views come from its views stage, one corner
# a session. The kit has one set of extraction rules, so each level has one
# SPEF, which serves the slow and the fast corner alike.
handoff-copies:
	cp $(handoff_base_lane)/6_final.gds $(HANDOFF_DIR)/redshank_lane.gds
	cp $(handoff_base_top)/6_final.gds $(HANDOFF_DIR)/redshank.gds
	cp $(handoff_base_lane)/redshank_lane.lef $(HANDOFF_DIR)/redshank_lane.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_DIR)/views/redshank_lane_$(corner).lib) $(HANDOFF_DIR)
	cp $(handoff_base_lane)/6_final.v $(HANDOFF_DIR)/redshank_lane.v
	cp $(handoff_base_top)/6_final.v $(HANDOFF_DIR)/redshank.v
	cp $(handoff_base_lane)/6_final.spef $(HANDOFF_DIR)/redshank_lane.spef
	cp $(handoff_base_top)/6_final.spef $(HANDOFF_DIR)/redshank.spef

# ------------------------------------------------------------------------------
# Supply netlists and the top's abstract
# ------------------------------------------------------------------------------

supply_netlist = SUPPLY_DB=$(handoff_base_$(1))/6_final.odb SUPPLY_NETLIST=$(HANDOFF_DIR)/$(handoff_design_$(1)).pg.v \
                 $(call pnr_script,$(REPO)/flow/scripts/supply_netlist.tcl,$(HANDOFF_WORK)/$(1)_supply.log)

handoff-layout:
	@echo "hand-off: netlists with supply pins, abstract of the top"
	@$(foreach level,$(HANDOFF_LEVELS),$(call supply_netlist,$(level)) &&) true
	@ABSTRACT_DB=$(handoff_base_top)/6_final.odb ABSTRACT_LEF=$(HANDOFF_DIR)/redshank.lef \
	$(call pnr_script,$(REPO)/flow/scripts/top_abstract.tcl,$(HANDOFF_WORK)/top_abstract.log)

# ------------------------------------------------------------------------------
# Top timing views
# ------------------------------------------------------------------------------

# One corner a session, from the flow constraints with both rates in.
top_view = VIEW_DB=$(handoff_base_top)/6_final.odb VIEW_SPEF=$(handoff_base_top)/6_final.spef \
           VIEW_LIBS="$(call handoff_libs,top,$(1))" VIEW_SDC=$(REPO)/$(HANDOFF_TOP_SDC) \
           VIEW_NAME=redshank VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_WORK)/views \
           $(call pnr_script,$(REPO)/flow/scripts/top_views.tcl,$(HANDOFF_WORK)/views/$(1).log)

handoff-liberty:
	@echo "hand-off: timing views of the top at $(HANDOFF_CORNERS)"
	@mkdir -p $(HANDOFF_WORK)/views
	@$(foreach corner,$(HANDOFF_CORNERS),$(call top_view,$(corner)) &&) true
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views/redshank_$(corner).lib) $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# Each mode's SDC is read on the final netlist with the tree built and
# written out flat, helpers resolved: $(call mode_sdc,LEVEL,MODE). One
# session holds the slow and the fast corner, so that every port budget
# counts from a register near the mean clock arrival at both.
HANDOFF_SDC_CORNERS = SS FF
STA_EXE            ?= sta

# The timer that checks the SDC also writes it. In the place-and-route tool
# the clock arrival helper counts a different set of registers, and its
# reference pins moved port paths by up to 2 ps.
mode_sdc = MODE_CORNERS="$(HANDOFF_SDC_CORNERS)" \
           $(foreach corner,$(HANDOFF_SDC_CORNERS),MODE_LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))") \
           MODE_NETLIST=$(handoff_base_$(1))/6_final.v MODE_DESIGN=$(handoff_design_$(1)) \
           MODE_SPEF=$(handoff_base_$(1))/6_final.spef \
           MODE_SDC=$(REPO)/constraints/$(1)/$(2).sdc MODE_OUT=$(HANDOFF_DIR)/$(handoff_design_$(1))_$(2).sdc \
           $(STA_EXE) -no_splash -exit $(REPO)/flow/scripts/mode_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_sdc.log 2>&1

handoff-sdc:
	@echo "hand-off: SDC of $(HANDOFF_MODES) at both levels"
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(level),$(mode)) &&)) true

# ------------------------------------------------------------------------------
# SDC check
# ------------------------------------------------------------------------------

# Each written SDC is read alone on the hand-off netlist and SPEF, and its
# worst slack compared with that of the mode SDC it came from, one timer
# session per mode and corner. A run is LEVEL_MODE_CORNER.
HANDOFF_CHECK = $(HANDOFF_WORK)/sdc_check
HANDOFF_RUNS  = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode)_SS $(level)_$(mode)_FF))

# The written SDC fixes the register that a port budget counts from, as the
# writer chose it for both corners, where a session of the mode SDC chooses
# it afresh at its own corner. That moved a port path by up to 0.64 ps on
# release 1.3's lane.
HANDOFF_SDC_TOLERANCE ?= 1.0

check_level  = $(firstword $(subst _, ,$(1)))
check_corner = $(lastword $(subst _, ,$(1)))
check_mode   = $(patsubst $(call check_level,$(1))_%_$(call check_corner,$(1)),%,$(1))

# $(call sdc_slack,RUN,SDC,SOURCE,KIND)
sdc_slack = @echo "timing $(1) under the $(4) SDC"; mkdir -p $(HANDOFF_CHECK) && \
	SLACK_LIBS="$(call handoff_libs,$(call check_level,$(1)),$(call check_corner,$(1)))" \
	SLACK_NETLIST=$(HANDOFF_DIR)/$(handoff_design_$(call check_level,$(1))).v \
	SLACK_SPEF=$(HANDOFF_DIR)/$(handoff_design_$(call check_level,$(1))).spef \
	SLACK_DESIGN=$(handoff_design_$(call check_level,$(1))) SLACK_SDC=$(2) SLACK_SOURCE=$(3) \
	SLACK_OUT=$(HANDOFF_CHECK)/$(1).$(4).txt \
	$(STA_EXE) -no_splash -exit $(REPO)/scripts/sdc_slack.tcl > $(HANDOFF_CHECK)/$(1).$(4).log 2>&1 || true

$(HANDOFF_CHECK)/%.original.txt:
	$(call sdc_slack,$*,$(REPO)/constraints/$(call check_level,$*)/$(call check_mode,$*).sdc,1,original)

$(HANDOFF_CHECK)/%.written.txt:
	$(call sdc_slack,$*,$(HANDOFF_DIR)/$(handoff_design_$(call check_level,$*))_$(call check_mode,$*).sdc,0,written)

$(HANDOFF_CHECK)/%.case.txt:
	$(call sdc_slack,$*,$(HANDOFF_WORK)/sdc_case.sdc,0,case)

handoff-sdc-check:
	-$(MAKE) --no-print-directory -j $(THREADS) \
		$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECK)/$(run).original.txt $(HANDOFF_CHECK)/$(run).written.txt)
	scripts/compare_sdc_slack $(HANDOFF_CHECK) written $(HANDOFF_RUNS) --tolerance $(HANDOFF_SDC_TOLERANCE) \
		--sdc $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(handoff_design_$(level))_$(mode).sdc)) \
		> $(HANDOFF_WORK)/sdc_check.txt; status=$$?; cat $(HANDOFF_WORK)/sdc_check.txt; exit $$status

# The check must reject the lane's full-rate SDC without rxclk_f on its
# figures, not on a session that failed.
HANDOFF_CASE_RUNS = lane_$(HANDOFF_CASE_MODE)_SS lane_$(HANDOFF_CASE_MODE)_FF

handoff-sdc-case:
	scripts/drop_sdc_clock rxclk_f $(HANDOFF_DIR)/redshank_lane_$(HANDOFF_CASE_MODE).sdc $(HANDOFF_WORK)/sdc_case.sdc
	-$(MAKE) --no-print-directory -j $(THREADS) \
		$(foreach run,$(HANDOFF_CASE_RUNS),$(HANDOFF_CHECK)/$(run).original.txt $(HANDOFF_CHECK)/$(run).case.txt)
	! scripts/compare_sdc_slack $(HANDOFF_CHECK) case $(HANDOFF_CASE_RUNS) --tolerance $(HANDOFF_SDC_TOLERANCE) \
		--sdc $(HANDOFF_WORK)/sdc_case.sdc > $(HANDOFF_WORK)/sdc_case.txt
	cat $(HANDOFF_WORK)/sdc_case.txt
	! grep -q "missing\|incomplete\|cannot read\|lacks" $(HANDOFF_WORK)/sdc_case.txt
	grep -q " FAIL$$" $(HANDOFF_WORK)/sdc_case.txt
	@echo "SDC check rejects the lane's $(HANDOFF_CASE_MODE) SDC without rxclk_f"
