# ==============================================================================
# grade.mk : release 3.0 top flow settings, at the grade's clocks
# ==============================================================================

include $(REPO)/flow/top/power.mk

export SDC_FILE          = $(REPO)/constraints/top/flow_3_0.sdc

# Release 3.0 is a drop-in for release 2.0's top and keeps its outline: the
# core height of release 2.0 (804 rows), which its cell area at
# CORE_UTILIZATION would round a row higher.
export TOP_CORE_HEIGHT   = 217.08
