# ==============================================================================
# variation.sdc : on-chip variation derates of the top
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macro has a typical view only, which stands in at every corner, so
# its delays and its setup and hold checks take twice the derate.
set macro [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 $macro
set_timing_derate -cell_delay -late  1.10 $macro
set_timing_derate -cell_check -early 1.10 $macro
set_timing_derate -cell_check -late  1.10 $macro
