create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

# PORT BUDGETS
# A data pin of the request register stands where its clock pin belongs.
set outside [list -clock clk -reference_pin [get_pins {in_valid$_SDFF_PN0_/D}]]
set_input_delay {*}$outside -max 600 [get_ports req_valid]
set_input_delay {*}$outside -min 0 [get_ports req_valid]
