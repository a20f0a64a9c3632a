# ==============================================================================
# power_spare.mk : release 2.0 lane settings with spare cells
# ==============================================================================

include $(REPO)/flow/lane/power.mk

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# The group of release 1.2's lane. A group has 12 gates, and 1% of the 25,562
# cells of synthesis is 256, which 22 groups hold. One group more, 276 in
# all, lets a change use a group and still keep 1%. Groups are planned 22 um
# from every register, which leaves 8 um of the 30 um reach for the spread
# of a group's cells.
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
