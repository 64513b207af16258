read_db $::env(BUILD_DIR)/5_2_eco.odb
source $::env(PROJECT_ROOT)/flow/tile/outline.tcl

set block [ord::get_db_block]
set_voltage_domain -power VDD -ground VSS

# DENSER M8 AND M9 MESH
# The first grid has two straps of each rail every 50 um on M8 and M9. Each M7 strap then
# carried the banks' current up to 45 um to its rail's next M8 strap, and the own IR check read
# 4.0% (VDD) and 15.3% (VSS) at the row-0 banks' lowest stripes. More straps between the old
# ones bring every rail to M8 and M9 at most 12.5 um apart, and the check then read 1.44% and
# 2.76%, VSS still worst at the die's south-west corner, the farthest point from a VSS farm.
# M8 and M9 carry no signal, so the straps are added to the routed database and no wire below
# them moves.
define_pdn_grid -name mesh
foreach {net offsets} {VDD {8.5 37.5 50.0} VSS {4.0 14.75 25.0 33.5}} {
  foreach offset $offsets {
    foreach layer {M8 M9} {
      add_pdn_stripe -grid mesh -layer $layer -nets $net -width 1.6 -pitch 50.0 -offset $offset
    }
  }
}
add_pdn_connect -grid mesh -layers {M7 M8}
# V8 cuts closer than 0.114 um break the GDS check.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > [ord::microns_to_dbu $notch_x] && [$box yMax] > [ord::microns_to_dbu $notch_y]} {
        utl::error FLW 11 "$net has a grid shape in the notch at [$box xMin] [$box yMin]"
      }
    }
  }
}

write_db $::env(BUILD_DIR)/5_3_grid.odb
