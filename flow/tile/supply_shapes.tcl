# Supply shapes on M3, M4 and M5 in the band and in a 22 um square of its western half (x 150 to
# 172 um, y 250 to 272 um): via pads, wires and their area, from a grid-stage database.
# Usage: DB=build/tile/2_pdn.odb openroad -no_init -exit flow/tile/supply_shapes.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set windows {band {0 213.3 516 308.12} square {150 250 172 272}}
foreach {name window} $windows {
  lassign [lmap v $window {ord::microns_to_dbu $v}] wx0 wy0 wx1 wy1
  foreach layer {M3 M4 M5} { set pads($layer) 0; set wires($layer) 0; set area($layer) 0.0 }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] vx vy
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne "NULL"} {
              lappend shapes [list pads [[$shape getTechLayer] getName] [expr {[$shape xMin]+$vx}] [expr {[$shape yMin]+$vy}] [expr {[$shape xMax]+$vx}] [expr {[$shape yMax]+$vy}]]
            }
          }
        } else {
          lappend shapes [list wires [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape kind layer x0 y0 x1 y1
          if {$layer ni {M3 M4 M5}} continue
          set ix0 [expr {max($x0,$wx0)}]; set iy0 [expr {max($y0,$wy0)}]
          set ix1 [expr {min($x1,$wx1)}]; set iy1 [expr {min($y1,$wy1)}]
          if {$ix1 <= $ix0 || $iy1 <= $iy0} continue
          incr ${kind}($layer)
          set area($layer) [expr {$area($layer) + [ord::dbu_to_microns [expr {$ix1-$ix0}]] * [ord::dbu_to_microns [expr {$iy1-$iy0}]]}]
        }
      }
    }
  }
  set window_area [expr {([lindex $window 2]-[lindex $window 0])*([lindex $window 3]-[lindex $window 1])}]
  foreach layer {M3 M4 M5} {
    puts [format "%s %s: %d via pads, %d wires, %.1f um2 (%.2f%% of the window)" $name $layer $pads($layer) $wires($layer) $area($layer) [expr {100*$area($layer)/$window_area}]]
  }
}
