read_db $::env(BUILD_DIR)/5_1_grt.odb
set reports $::env(BUILD_DIR)/reports

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $::env(BUILD_DIR)/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
check_antennas
report_design_area

write_db $::env(BUILD_DIR)/5_2_route.odb
