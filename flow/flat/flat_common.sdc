# Flat timing, every mode: what the slice's own constraints add inside the slice, read after the top's

# The SRAM model is typical only, so its own delays carry 10%, as in the slice's sign-off.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
