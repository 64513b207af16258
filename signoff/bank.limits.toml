kind = "block"
kit = "asap7"
cells = 44000                          # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 0.75                     # bank share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "+test=march"               # all eight banks in array test
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 2.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]                               # frozen partition outline: 120 x 100 um at 54% utilization
figure = "die_area_um2"
max = 12000
