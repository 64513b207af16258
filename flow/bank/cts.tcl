read_db $::env(BUILD_DIR)/3_place.odb
source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
read_sdc $::env(PROJECT_ROOT)/flow/constraints/bank/func.sdc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
source $::env(PROJECT_ROOT)/flow/bank/reports.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well ahead
# of the flops and costs the write-back path into the SRAMs that much. Their clock pins leave
# the net for the build, and each SRAM then gets a buffer of its own beside the leaf buffers.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# Dummy loads are off, because the tree builder takes CKINVDC cells for them, and the kit's LEF
# has none (CTS-0118).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Only leaf buffers of the free-running tree qualify, found by following buffers from the
# clock port and stopping at the clock gates. An SRAM hung on a leaf net itself slowed that
# net's edge past the clock slew limit, so its buffer takes the leaf buffer's input instead.
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [$iterm isInputSignal]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match SDFH* $master]} {
      set leaf 1
    }
  }
  if {$leaf} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaves [list [$iterm getInst] {*}[lrange [$iterm getAvgXY] 1 2]] }
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 10 "no leaf of the free-running clock tree found for the SRAMs"
}
set index 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  lassign [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
  }]] 0] distance leaf_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] sram_clock_buffer_$index]
  # Just above the SRAM's pin edge and its 2 um halo; detailed placement settles it.
  $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 2.5]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts [format "%s/clk on %s, beside %s at %.1f um" [[$iterm getInst] getName] [$buffer getName] \
    [$leaf_buffer getName] [ord::dbu_to_microns $distance]]
  incr index
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/bank/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_pre_repair

# SCAN ENABLE OF THE CLOCK GATES
# The clock gates sit near the root of the tree, about 170 ps ahead of the flops, and the 600 ps
# outside the port leave their SE pins little more than 100 ps. Those pins get a branch of their
# own from the port buffer, so that the flops' SE tree can take the hold buffers that it needs.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set gate_pins {}
set x 0
set y 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gate_pins [$inst findITerm SE]
  lassign [$inst getLocation] gate_x gate_y
  incr x $gate_x
  incr y $gate_y
}
set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] scan_enable_gate_buffer]
$gate_buffer setLocation [expr {$x / [llength $gate_pins]}] [expr {$y / [llength $gate_pins]}]
$gate_buffer setPlacementStatus PLACED
[$gate_buffer findITerm A] connect [[$port_buffer findITerm Y] getNet]
set gate_net [odb::dbNet_create $block scan_enable_gates]
[$gate_buffer findITerm Y] connect $gate_net
foreach iterm $gate_pins {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $gate_net
  # Buffers left without a load go, back toward the port.
  while {[llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || $driver eq $port_buffer} break
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
}
estimate_parasitics -placement

# TIMING REPAIR
# Setup keeps 20 ps in hand, since the scan enable tree lost about 15 ps to global-route wires
# and repair there could not win it back. Hold keeps 10 ps, because flat timing at the top reads
# hold inside a block 4 to 6 ps worse than the block alone.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
report_cell_usage
report_stage 4_cts

write_db $::env(BUILD_DIR)/4_cts.odb
