set corner $::env(MODEL_CORNER)
read_db $::env(BUILD_DIR)/6_final.odb
source $::env(PROJECT_ROOT)/flow/tile/load.tcl

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the SDC is read
# with set_driving_cell turned off.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# The user of the view applies its own derates, so the tile's global 5% is undone.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

read_spef $::env(BUILD_DIR)/6_final.spef

write_timing_model -library_name sb_tile_$corner -cell_name sb_tile \
  $::env(BUILD_DIR)/views/sb_tile_$corner.lib
