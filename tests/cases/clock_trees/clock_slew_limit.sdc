# ==============================================================================
# clock_slew_limit.sdc : lane func_106 with an unmet clock slew limit
# ==============================================================================

source [file join [file dirname [info script]] .. .. .. constraints lane func_106.sdc]

# No tree edge is this sharp, so every pin of the word clock tree is over it.
set_max_transition -clock_path 5.0 [get_clocks rxclk_f]
