read_db $::env(BUILD_DIR)/5_2_route.odb
source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/bank/func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/bank/reports.tcl

set block [ord::get_db_block]

# FILL
# Decap cells stay out, because cells added after routing can break spacing to its wires. Each
# Vt needs fillers of its own implant (DPL-0050).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
# Extraction drops the router's patches, so the database and DEF are written before it.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef

# REPORTS
report_cell_usage
report_stage 6_final
