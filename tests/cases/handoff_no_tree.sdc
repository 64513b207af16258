create_clock -name clk -period 1000 [get_ports clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# Clearing clock_tree_built leaves the clock ideal, as in a flow before the tree, so at_mean_arrival
# answers with -clock alone and chooses no register.
set ::clock_tree_built 0
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 [get_ports req_valid]
set_input_delay {*}$outside -min 0 [get_ports req_valid]
