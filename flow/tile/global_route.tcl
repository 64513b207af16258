read_db $::env(BUILD_DIR)/4_cts.odb
source $::env(PROJECT_ROOT)/flow/tile/load.tcl
source $::env(PROJECT_ROOT)/flow/tile/report.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
set_dont_use $::env(DONT_USE)

set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# ROW-0 BANK CLOCKS
# A row-0 bank's clock pin lies 112 um below its buffer on the band's floor, reached on M7 over
# the row-1 bank. At the default width that wire alone gave the pin about 160 ps of slew at the
# slow corner on placement estimates, so it is drawn at M7's next legal width.
create_ndr -name bank_clock -width {M7 0.16} -spacing {M7 0.064}
foreach number {0 1 2 3} {
  assign_ndr -ndr bank_clock -net [get_full_name [get_nets -of_objects [get_pins u_bank$number/clk]]]
}

# CHANNELS BETWEEN THE ROW-1 BANKS
# The row-0 banks' nets cross the bank row above them, over the banks on M7 or through the
# 11.9 um channels between them, which hold no rows. In the channels the router took M2 and M3
# (36 to 46 ohm/um in the platform's estimate, against 19 on M5 and 13 on M7). On the routed
# tile of commit e85e643 eight of the twelve slew misses after repair were row-0 return nets
# drawn on M2 and M3 alone, 109 to 112 um of M3 up a channel and 57 to 100 um of M2 at its
# ends; one of them, 5.4 kohm from its repeater in the extraction, arrived with 371.7 ps of slew
# at the slow corner. At global route about 70 nets took M3 up the channels.
# Nothing crosses a channel sideways, since the banks own M1 to M6 on either side, so M2 to M4
# are blocked there from the row's lower to its upper bank edge and the crossings go up to M5.
set row1_banks {}
foreach number {4 5 6 7} {
  lappend row1_banks [[$block findInst u_bank$number] getBBox]
}
set row1_banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row1_banks]
set channel_layers {M2 M3 M4}
set channels 0
for {set i 0} {$i < [llength $row1_banks] - 1} {incr i} {
  set west [lindex $row1_banks $i]
  set east [lindex $row1_banks [expr {$i + 1}]]
  if {[$east xMin] <= [$west xMax]} {
    utl::error FLW 20 "row-1 banks $i and [expr {$i + 1}] leave no channel"
  }
  foreach layer $channel_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$west xMax] [$west yMin] [$east xMin] [$west yMax]
  }
  incr channels
}
puts "row-1 bank channels closed to [join $channel_layers {, }]: $channels"

# GLOBAL ROUTE
# M8 and M9 carry the grid alone. The banks own M1 to M6 under their outlines, so the top
# crosses them on M7 and turns in the band and the channels. FastRoute's layer assignment puts
# those crossings on M3 over the banks, where there is no track, and its overflow iterations
# ran past ten minutes without clearing it. CUGR assigns them to M7, and what overflow it leaves
# is left to the detailed router.
#
# The layers keep different reserves. M2 and M3 hold the cells' pin access and keep a quarter.
# M4 keeps 40%: at a flat quarter the band's west half asked for up to 1.5 times M4's real
# tracks, with M5 to M7 half used above it, and the detailed router's markers gathered on M4.
# M5 to M7 keep a tenth, so that the global route moves the band's long wires up.
source $::env(PROJECT_ROOT)/flow/tile/route_layers.tcl
pin_access
global_route -use_cugr -allow_congestion -verbose

# Repair stays with the placement estimate of the tree stage. CUGR leaves some nets with a pin
# off their route, and the resizer stops on those (RSZ-0074) when it reads global-route
# parasitics.
write_db $::env(BUILD_DIR)/5_1_grt.odb
write_guides $reports/5_1_grt.guide

# REPORTS
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. Read above with no parasitics, they picked one that the wires then
# move off the mean: on revision A hold on the request inputs read +12.4 ps at the end of the tree
# stage and +4.2 ps here. So they are read again once the wires are estimated, and the wires
# again after them, since a port load set later is timed wrongly until then.
estimate_parasitics -placement
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
estimate_parasitics -placement
stage_report 5_1_grt
