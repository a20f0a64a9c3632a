# ==============================================================================
# corner.tcl : wire values and derates for every stage
# ==============================================================================

# Loaded after the SDC by every stage of the flow.

# ------------------------------------------------------------------------------
# Wire values
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets run on the upper layers, so their estimate takes M5's values in
# place of the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# Derates, the macro's included, come from the constraints.
