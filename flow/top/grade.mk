# ==============================================================================
# grade.mk : release 3.0 top flow settings, at the grade's clocks
# ==============================================================================

include $(REPO)/flow/top/power.mk

export SDC_FILE          = $(REPO)/constraints/top/flow_3_0.sdc
