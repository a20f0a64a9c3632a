# ==============================================================================
# grade.mk : release 3.0 lane flow settings, at the grade's clocks
# ==============================================================================

include $(REPO)/flow/lane/power.mk

export SDC_FILE          = $(REPO)/constraints/lane/flow_3_0.sdc
