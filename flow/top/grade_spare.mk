# ==============================================================================
# grade_spare.mk : release 3.0 top settings with spare cells
# ==============================================================================

include $(REPO)/flow/top/grade.mk

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Release 2.0's group, with OAI22 as its inverting form. 1% of the 12,593
# standard cells of synthesis at the grade's clocks is 126. The registers
# of the select band and the slot strips need more groups for the reach
# than the count does.
export SPARE_GROUP       = nand2:NAND2x1_ASAP7_75t_L nor2:NOR2x1_ASAP7_75t_L \
                           oai22:OAI22x1_ASAP7_75t_L inv_x1:INVx1_ASAP7_75t_L inv_x3:INVx3_ASAP7_75t_L \
                           buf_x2:BUFx2_ASAP7_75t_L buf_x4:BUFx4f_ASAP7_75t_L hold:HB1xp67_ASAP7_75t_R \
                           xor2:XOR2x1_ASAP7_75t_L sdff:SDFHx1_ASAP7_75t_L \
                           tielo:TIELOx1_ASAP7_75t_R tiehi:TIEHIx1_ASAP7_75t_R
export SPARE_CELLS_MIN   = 126
export SPARE_PLAN_REACH  = 22
export SPARE_REACH       = 30
export SPARE_REPAIR_ROUNDS = 2
