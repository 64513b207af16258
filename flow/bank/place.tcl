read_db $::env(BUILD_DIR)/2_pdn.odb
source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
read_sdc $::env(PROJECT_ROOT)/flow/constraints/bank/func.sdc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# GLOBAL PLACEMENT
remove_buffers
buffer_ports
global_placement -timing_driven -density 0.6

# SCAN CHAINS
source $::env(PROJECT_ROOT)/flow/bank/scan_stitch.tcl
estimate_parasitics -placement

# REPAIR
# The fanout limit turns scan_en into a tree of its own. Without it the leaf buffers of scan_en
# drive over 40 SE pins each, and the slow edge there doubles the SE setup time. A limit of 16
# tripled the time of repair_timing for no better slack.
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# SUPPLY CHECK
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage

set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match TAPCELL* $cell] && [regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    dict incr vt_count $vt
  }
}
set logic_cells [tcl::mathop::+ {*}[dict values $vt_count]]
puts [format "Vt mix of %d cells: RVT %d, LVT %d, SLVT %d (%.1f%%)" $logic_cells \
  [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] \
  [expr {100.0 * [dict get $vt_count SL] / $logic_cells}]]

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -group_path_count 20 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_internal.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_db $::env(BUILD_DIR)/3_place.odb
