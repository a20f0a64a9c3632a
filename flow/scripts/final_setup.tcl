# ==============================================================================
# final_setup.tcl : wire values of the upper layers for the final report
# ==============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the top's M8 straps. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
