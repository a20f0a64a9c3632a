# ==============================================================================
# tools.mk : synthesis and layout tool commands
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTH_EXE     = gatesyn
PNR_EXE       = /usr/local/bin/laypnr
PICTURE_EXE   = openroad

# Constraint helpers that the SDC files source.
SDC_HELPER_DIR = /opt/signoff

# ------------------------------------------------------------------------------
# Synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,EXTRA_WORDS)
# ------------------------------------------------------------------------------

synthesize = PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_EXE) $(REPO)/tools/synth.tcl \
	top=$(1) files=$(2) sdc=$(3) sdc_dir=$(SDC_HELPER_DIR) out=$(4) threads=$(THREADS) 'dont_use=$(FLOW_DONT_USE)' $(5) \
	> $(4)/synth.log 2>&1

# ------------------------------------------------------------------------------
# Place and route through the ORFS makefile: $(call orfs,CONFIG,WORK,TARGETS,VARS)
# ------------------------------------------------------------------------------

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(1) WORK_HOME=$(2) REPO=$(REPO) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	POST_DETAIL_ROUTE_TCL=$(REPO)/tools/route_finish.tcl \
	$(4) $(3)

# One script in the place-and-route tool: $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR_EXE) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# Pictures come from OpenROAD, which reads the DEF.
picture_script = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_splash $(1) > $(2) 2>&1

# Heat maps need the tool's window, drawn off screen.
gui_script = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_splash $(1) > $(2) 2>&1
