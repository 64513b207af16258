read_db $::env(BUILD_DIR)/6_final.odb
source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
read_sdc $::env(PROJECT_ROOT)/flow/constraints/bank/view.sdc
read_spef $::env(BUILD_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# TIMING VIEW
# One corner is loaded a session, since with several the fast view takes the slow clock-to-output.
set corner [sta::scenes]
if {[llength $corner] != 1} {
  utl::error FLW 30 "views need exactly one corner loaded, found {$corner}"
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sb_bank_$corner -cell_name sb_bank $::env(VIEW_DIR)/sb_bank_$corner.lib
