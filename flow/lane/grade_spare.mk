# ==============================================================================
# grade_spare.mk : release 3.0 lane settings with spare cells
# ==============================================================================

include $(REPO)/flow/lane/grade.mk

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Release 2.0's group of 12 gates. 1% of the 25,670 cells of synthesis at
# the grade's clocks is 257, which 22 groups hold, and one group more, 276
# in all, lets a change use a group and still keep 1%. Groups are planned
# 22 um from every register, which leaves 8 um of the 30 um reach for the
# spread of a group's cells.
export SPARE_GROUP       = nand2:NAND2x1_ASAP7_75t_L nand2:NAND2x1_ASAP7_75t_L \
                           nor2:NOR2x1_ASAP7_75t_L nor2:NOR2x1_ASAP7_75t_L \
                           aoi211:AOI211x1_ASAP7_75t_L inv_x1:INVx1_ASAP7_75t_L inv_x3:INVx3_ASAP7_75t_L \
                           buf_x2:BUFx2_ASAP7_75t_L buf_x4:BUFx4f_ASAP7_75t_L hold:HB1xp67_ASAP7_75t_R \
                           xor2:XOR2x1_ASAP7_75t_L sdff:SDFHx1_ASAP7_75t_L \
                           tielo:TIELOx1_ASAP7_75t_R tiehi:TIEHIx1_ASAP7_75t_R
export SPARE_CELLS_MIN   = 276
export SPARE_PLAN_REACH  = 22
export SPARE_REACH       = 30
export SPARE_REPAIR_ROUNDS = 2
