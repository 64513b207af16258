read_db $::env(BUILD_DIR)/4_cts.odb
source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/bank/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
source $::env(PROJECT_ROOT)/flow/bank/reports.tcl

# GLOBAL ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_pre_repair

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# Detailed routing and extraction took about 6 ps of hold at the SRAM inputs, so hold keeps 15 ps here.
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_cell_usage
report_stage 5_1_grt

write_db $::env(BUILD_DIR)/5_1_grt.odb
