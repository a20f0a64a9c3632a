# ==============================================================================
# metal.mk : top settings of release 1.3, a metal-only change from spares
# ==============================================================================

include $(REPO)/flow/top/spare.mk

# ------------------------------------------------------------------------------
# Metal change
# ------------------------------------------------------------------------------

# Each piece of the change takes its spares from one group within 40 um of
# the cells whose pins it moves, so that its wires stay short. Hold is
# mended with the groups' hold buffers, two rounds at most.
export METAL_MAP           = $(REPO)/flow/top/metal_map.tcl
export METAL_NEAR          = 40
export METAL_REPAIR_ROUNDS = 2
