# ==============================================================================
# spare.mk : top level settings of release 1.2, spare cells
# ==============================================================================

include $(REPO)/flow/top/config.mk

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# The lane's group with the top's most used inverting form, OAI22. The
# registers of the select band and the slot strips need more groups than the
# 126 spares of 1% of the 12,577 cells of synthesis.
export SPARE_GROUP       = nand2:NAND2x1_ASAP7_75t_L nor2:NOR2x1_ASAP7_75t_L \
                           oai22:OAI22x1_ASAP7_75t_L inv_x1:INVx1_ASAP7_75t_L inv_x3:INVx3_ASAP7_75t_L \
                           buf_x2:BUFx2_ASAP7_75t_L buf_x4:BUFx4f_ASAP7_75t_L hold:HB1xp67_ASAP7_75t_R \
                           xor2:XOR2x1_ASAP7_75t_L sdff:SDFHx1_ASAP7_75t_L \
                           tielo:TIELOx1_ASAP7_75t_R tiehi:TIEHIx1_ASAP7_75t_R
export SPARE_CELLS_MIN   = 126
export SPARE_PLAN_REACH  = 22
export SPARE_REACH       = 30
export SPARE_REPAIR_ROUNDS = 2

# Release 1.1's run register goes into the chain as a scan flop.
export SPARE_SCAN_REGISTER = u_hist_ctrl.start_after_clear$$_DFFE_PP_
export SPARE_SCAN_MASTER   = SDFHx1_ASAP7_75t_R
export SPARE_SCAN_CLOCK    = core_clk
