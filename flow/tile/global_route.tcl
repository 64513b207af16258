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
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.4
set_global_routing_layer_adjustment M5-M7 0.1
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
