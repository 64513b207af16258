create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The bank has no register of this name.
set outside [list -clock clk -reference_pin [get_pins {u_no_such_register/CLK}]]
set_input_delay {*}$outside -max 600 [get_ports req_valid]
set_input_delay {*}$outside -min 0 [get_ports req_valid]
