include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/synth/1_2_yosys.v"
odb = "build/bank/6_final.odb"
gds = "build/bank/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["flow/constraints/bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bank/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

# PORT BUDGETS
# Each bank port is one register-to-register hop to a column register of the tile, so the
# figures below are the part of the period left to the tile, against the mean clock arrival.

[[timing.port]]                        # request and reset from the column register in the band
name = ["req_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]                        # array test broadcast from the column register
name = ["tst_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]                        # return to the column return register and its merge
name = ["ret_*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]                        # fail-log readout, pipelined at the tile
name = ["log_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]                        # scan enable and chain ends at speed
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]                        # tester at 100 MHz, as at the tile pins
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchroniser or asynchronous input to bypass in scan test; the port keeps the bank's test interface equal to the tile's"
