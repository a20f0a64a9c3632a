# ==============================================================================
# grade.mk : release 3.0 lane flow settings, at the grade's clocks
# ==============================================================================

include $(REPO)/flow/lane/power.mk

export SDC_FILE          = $(REPO)/constraints/lane/flow_3_0.sdc

# Release 2.0's views time every scan_in and scan_out against the word
# clocks. The stitch keeps a word clock flop at each end of every chain, so
# that the lane's timing arcs stay those of release 2.0 after any change
# that moves the placement.
export SCAN_END_CLOCKS   = rxclk_f rxclk_h
