read_db $::env(BUILD_DIR)/2_pdn.odb
source $::env(PROJECT_ROOT)/flow/tile/load.tcl
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
set_dont_use $::env(DONT_USE)

# Scan enable and test mode switch in shift mode, where sign-off holds them high. The flow
# frees them, timed at their functional budget, so that their trees are built and repaired.
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(PROJECT_ROOT)/flow/tile/outline.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
buffer_ports

# TIE CELLS
# One tie cell for each tied input, so that no tie drives buffers along the whole west edge.
# Each lands on its load, which for the banks' scan inputs is off the rows, until placement.
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# GLOBAL PLACEMENT
# The cells cover about 8% of the area outside the banks. At a target density of 0.6 they packed
# into two clusters, at the notch corner and in the west arm, with 12 to 13.5 signal pins per
# um2, and global route overflowed there. A lower target spreads them.
#
# Two partial blockages hold down the density while the cells find their places. One is on the
# band's western half, where the request register, queue and return register gathered by timing
# and the global route's guides asked for up to 1.8 times M4's tracks while the band's eastern
# half stayed empty. It holds half the target from the notch corner to x = 260 um, past bank
# column 1. The other holds half the target on the band's lowest 27 um, where the column
# registers sat on top of the banks' pins and the row-0 banks' M7 drops. Both are lifted before
# legalisation, which would treat them as full blockages. A full blockage keeps the logic out
# of the repeater rows between the bank rows until the repeaters stand there.
set corner_blockage [create_blockage -region [list 96 213.3 260 $notch_y] -max_density 50]
set floor_blockage [create_blockage -region [list 0 213.3 516 240] -max_density 50]
set gap_blockage [create_blockage -region {0 100 516 112}]
global_placement -timing_driven -routability_driven -density 0.4 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $corner_blockage
odb::dbBlockage_destroy $floor_blockage
detailed_placement
odb::dbBlockage_destroy $gap_blockage

# BIST INTO THE WEST ARM
# Fences don't work on this outline in OpenROAD 26Q2: global placement counts the notch's row
# gaps into every region (GPL-0302, then GPL-0304), and check_placement fails on a database
# with regions. So the BIST is placed again on its own, with the rest fixed where the first
# pass left it and every area but the arm blocked. The arm keeps clear of column 0's registers
# below it and of an 8 um strip along the notch, where the return pins enter. The pattern
# generator and the signature register stay where timing put them: the generator feeds the
# request path and the signature takes the return data, both in the band, and held in the arm
# their wires crossed the band's crowded western half twice. The arm's cells spread at a low
# density, which leaves its rows room for the tree and the repair buffers.
set arm {0 280.12 92 428.62}
set bist {}
set others {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[string match u_bist/* $name] && ![string match u_bist/u_generator/* $name]
      && ![string match u_bist/u_misr/* $name]} {
    lappend bist $inst
  } else {
    lappend others $inst
    $inst setPlacementStatus FIRM
  }
}
set arm_blockages [list \
  [create_blockage -region [list 0 0 516 [lindex $arm 1]]] \
  [create_blockage -region [list [lindex $arm 2] [lindex $arm 1] 516 [lindex $arm 3]]]]
global_placement -skip_initial_place -density 0.15 -pad_left 1 -pad_right 1
# Global placement leaves some BIST cells on the blocked band, up to about 100 um off the arm.
detailed_placement -max_displacement {2000 400}
foreach blockage $arm_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $others {
  $inst setPlacementStatus PLACED
}
puts "BIST cells placed in the west arm: [llength $bist]"

# SCAN CHAINS
# Stitched on the global placement and ahead of repair, which then buffers the long links.
source $::env(PROJECT_ROOT)/flow/tile/scan_stitch.tcl

# ROW-0 BANK OUTPUTS
# The row-0 banks' outputs leave their north edges about 110 um of route below the band, and
# the bank's drivers are sized for the 4 fF that its SDC loads them with. Each loaded output gets
# a BUFx6f in the repeater rows straight above its pin, on the first three rows in turn. The
# scan outputs are among them, so this follows the stitching.
set repeater_rows {101.52 101.79 102.06}
set repeaters 0
foreach number {0 1 2 3} {
  set pins [get_pins -of_objects [get_cells u_bank$number] -filter "direction == output"]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set db_net [sta::sta_to_db_net $net]
    if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net \
      -location [list [ord::dbu_to_microns $x] [lindex $repeater_rows [expr {$repeaters % 3}]]] \
      -buffer_name row0_repeater_$repeaters -net_name row0_output_$repeaters
    incr repeaters
  }
}
puts "row-0 bank output repeaters: $repeaters"

# REPAIR
estimate_parasitics -placement
repair_design

# Timing repair works on the paths that sign-off's functional mode judges, with the test
# controls low again.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD_DIR)/3_place.odb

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

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_wns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 -format full_clock_expanded > $reports/3_place_worst_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 -format end > $reports/3_place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
