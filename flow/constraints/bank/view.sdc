# CLOCK
create_clock -name clk -period 1000 [get_ports clk]

# DRIVERS
# No input gets a driving cell, because write_timing_model counts the clock port's driver into
# every arc of a view (25 ps on this kit), and the tile would then read hold from it too kindly.

# ON-CHIP VARIATION
# The tile applies its own derates and uncertainty to every arc of the view, so only the SRAMs'
# 10% stays here, where their typical-only timing is seen.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
