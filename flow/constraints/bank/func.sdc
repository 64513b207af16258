# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so every arc of theirs carries 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request from the column register in the band, reset from the tile's reset pipeline
set request [get_ports {rst_n req_valid req_op[*] req_row[*] req_data[*] req_be[*]}]
set_input_delay {*}$outside -max 600 $request
set_input_delay {*}$outside -min 0 $request

# Array test broadcast from the column register in the band
set test [get_ports {tst_en tst_we tst_cmp tst_row[*] tst_pat[*] tst_inv tst_bg[*]}]
set_input_delay {*}$outside -max 600 $test
set_input_delay {*}$outside -min 0 $test

# Return to the column return register and its merge
set return [get_ports {ret_valid ret_data[*] ret_ecc[*]}]
set_output_delay {*}$outside -max 600 $return
set_output_delay {*}$outside -min 0 $return

# Fail-log readout, pipelined at the top toward the collector
set log_control [get_ports {log_clear log_rd_en log_rd_addr[*]}]
set_input_delay {*}$outside -max 600 $log_control
set_input_delay {*}$outside -min 0 $log_control
set log_status [get_ports {log_rd_data[*] log_fail log_overflow log_poison}]
set_output_delay {*}$outside -max 600 $log_status
set_output_delay {*}$outside -min 0 $log_status

# Scan, at speed in functional mode
set scan_control [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 600 $scan_control
set_input_delay {*}$outside -min 0 $scan_control
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
