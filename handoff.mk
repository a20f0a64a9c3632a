# ==============================================================================
# handoff.mk : views of both levels for chip integration
# ==============================================================================

.PHONY: handoff

# The views are built from the flow's own folders, which can be pointed at
# copies, with HANDOFF_FLOW emptied so that the flow is not run again.
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_LANE_DIR ?= $(LANE_DIR)
HANDOFF_TOP_DIR  ?= $(TOP_DIR)
HANDOFF_FLOW     ?= views-lane finish-top

handoff: $(HANDOFF_FLOW)
