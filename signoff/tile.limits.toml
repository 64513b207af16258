kind = "block"
kit = "asap7"
cells = 36000                          # ceiling: twice the planned 18,000 of the top's own

[limits]
ir_drop_pct = 2.25                     # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "+test=march"               # all eight banks in array test

[timing]
max_delay_ns = 1.0                     # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.port]]                        # request link in, credit return out
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.550]

[[timing.port]]                        # return link, long route back to the tag pipeline
name = ["ret_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]                        # AHB-Lite on hclk
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]                        # diagnostic window, done and fail
name = ["diag_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]                        # chain ends in functional mode
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]                        # tester at 100 MHz
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]                               # ten-pass march on all eight banks
figure = "bench_march_cycles"
max = 2700

[[goal]]                               # one 32-byte access per cycle, sustained
figure = "bench_link_accesses_per_kcycle"
min = 995

[[goal]]                               # frozen outline: 516 x 428.62 um bounding box of the L
figure = "die_area_um2"
max = 221168
