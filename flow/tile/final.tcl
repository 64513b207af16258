read_db $::env(BUILD_DIR)/$::env(FINAL_SOURCE).odb
source $::env(PROJECT_ROOT)/flow/tile/load.tcl
source $::env(PROJECT_ROOT)/flow/tile/report.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc

set block [ord::get_db_block]
set build_dir $::env(BUILD_DIR)

# FILL
# Fillers carry only the rails, so they can't break spacing to the routed wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# The netlist leaves out taps and fillers, which have no function.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, read at each corner on its own.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# REPORTS
stage_report 6_final
