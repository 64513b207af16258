read_db $::env(BUILD_DIR)/5_1_grt.odb

set reports $::env(BUILD_DIR)/reports

# DETAILED ROUTE
# Signal routing stops at M7, under the grid's M8 and M9 mesh. ROUTE_ITERATIONS cuts the search
# short for a quick routed database, which then keeps its violations.
set_routing_layers -signal M2-M7 -clock M4-M7
set options {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  lappend options -droute_end_iter $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $reports/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}$options

check_antennas -report_file $reports/5_route_antennas.txt
write_db $::env(BUILD_DIR)/5_route.odb
