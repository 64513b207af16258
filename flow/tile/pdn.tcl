read_db $::env(BUILD_DIR)/1_floorplan.odb
source $::env(PROJECT_ROOT)/flow/tile/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# VIA FARMS
# The chip grid feeds each rail through 16 um square via farms on a 50 um pitch. Both rails
# share the rows, VSS half a pitch east of VDD, so that each rail has a farm within 30 um of
# the die's south-west corner. With VSS also half a pitch north, that corner's VSS current
# crossed 80 um of mesh and the lowest stripe of u_bank0 dropped 2.7%. A farm is kept only
# where it lies wholly in the L. The rows start at y = 29 um and one lies at y = 279 um, just
# below revision B's strip, with the next above revision A's notch corner, so both revisions
# keep exactly the same farms.
set farm_size 16.0
set farm_pitch 50.0
set farm_first {VDD {8.0 29.0} VSS {33.0 29.0}}

proc farms_in_outline {notch_y} {
  global farm_size farm_pitch farm_first tile_width tile_height notch_x
  set farms {}
  dict for {net first} $farm_first {
    lassign $first first_x first_y
    for {set x $first_x} {$x + $farm_size / 2 <= $tile_width} {set x [expr {$x + $farm_pitch}]} {
      for {set y $first_y} {$y + $farm_size / 2 <= $tile_height} {set y [expr {$y + $farm_pitch}]} {
        if {$y + $farm_size / 2 <= $notch_y || $x + $farm_size / 2 <= $notch_x} {
          lappend farms [list $net $x $y]
        }
      }
    }
  }
  return $farms
}

set farms [farms_in_outline $notch_y]
if {[farms_in_outline [dict get $notch_y_by_revision A]] ne [farms_in_outline [dict get $notch_y_by_revision B]]} {
  utl::error FLW 11 "the two revisions keep different via farms"
}

# TILE GRID
# The standard cells' rails reach 0.09 um M3 straps, a VDD and VSS pair every 10.8 um.
# Single-cut stacks join them to the M6 straps where they cross, and the M6 straps to the M7
# straps. With the straps on M5, every M2-to-M5 stack put a pad on M3 and M4 at each crossing,
# where the band's signals run; the stacks now start on M3 and put pads on M4 and M5 only where
# an M3 strap crosses an M6 strap. The request pins on M5 no longer step past supply shapes.
# The earlier direct stacks from M2 to the 0.544 um M7 straps walled off M3 to M6 under every
# strap and held most of the router's shorts.
define_pdn_grid -name tile -pins {M9}
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M3 -width 0.09 -spacing 0.09 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 11.956 -pitch 25.0 -offset 5.0

# M8 and M9 carry no signal, so each rail gets a 1.6 um strap every 10 um on both. Two straps
# of a rail run through every farm of that rail, 5 um either side of its centre.
set mesh_width 1.6
set mesh_pitch 10.0
set mesh_offsets {M8 {VDD 24.0 VSS 49.0} M9 {VDD 3.0 VSS 28.0}}
dict for {layer offsets} $mesh_offsets {
  dict for {net offset} $offsets {
    set offset [expr {fmod($offset, $mesh_pitch)}]
    add_pdn_stripe -grid tile -layer $layer -nets $net -width $mesh_width -pitch $mesh_pitch \
      -offset [expr {$offset - $mesh_width / 2}]
  }
}

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M3 M6}
# The deck wants 45 nm between V6 cuts where pdngen leaves 34.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tile -layers {M7 M8}
# V8 cuts closer than 0.114 um break the GDS check. Four by four cuts a crossing keep the
# via count of the dense mesh to what the DRC run can take.
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 4 -max_columns 4

# BANKS
define_pdn_grid -name banks -macro -cells sb_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# CHECKS
# The platform gives M8 and M9 no resistance, which the grid checker refuses.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# Every rail of the repeater rows between the bank rows must reach an M3 strap.
set gap_top [ord::microns_to_dbu 112.0]
set gap_bottom [ord::microns_to_dbu 100.0]
set m2_via_rows {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} { set via [$wire getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      lassign [$wire getViaXY] via_x via_y
      if {$via_y >= $gap_bottom && $via_y <= $gap_top} {
        dict set m2_via_rows $via_y 1
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $gap_top || [$box yMin] < $gap_bottom} continue
  foreach rail_y [list [$box yMin] [$box yMax]] {
    if {![dict exists $m2_via_rows $rail_y]} {
      utl::error FLW 14 "the repeater row rail at y [ord::dbu_to_microns $rail_y] has no via from M2"
    }
  }
}

# The notch takes no grid shape.
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > [ord::microns_to_dbu $notch_x] && [$box yMax] > [ord::microns_to_dbu $notch_y]} {
        utl::error FLW 10 "$net has a grid shape in the notch at [$box xMin] [$box yMin]"
      }
    }
  }
}

# FARM POSITIONS
# Each farm feeds the rail at eight points: on both of its M9 straps, 2 and 6 um either side
# of its centre. Every point must land on an M9 strap of its own rail. Written as a [power]
# table for the sign-off configuration.
set m9_boxes {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_boxes $net [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          ord::dbu_to_microns $value
        }]
      }
    }
  }
}
set sources [dict create VDD {} VSS {}]
foreach farm $farms {
  lassign $farm net x y
  foreach strap {-5.0 5.0} {
    foreach offset {-6.0 -2.0 2.0 6.0} {
      set point_x [expr {$x + $strap}]
      set point_y [expr {$y + $offset}]
      set landed 0
      foreach box [dict get $m9_boxes $net] {
        lassign $box x0 y0 x1 y1
        if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        utl::error FLW 12 "$net farm at $x $y: its point at $point_x $point_y is on no M9 strap of the rail"
      }
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $point_x $point_y]
    }
  }
}
set record [open $::env(BUILD_DIR)/reports/via_farms.toml w]
puts $record "# Generated by flow/tile/pdn.tcl: [llength $farms] via farms of $farm_size um on a $farm_pitch um pitch."
puts $record "\[power\]"
dict for {net points} $sources {
  puts $record "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $record
foreach farm $farms {
  puts [format "farm %s at %7.3f %7.3f" {*}$farm]
}

# PINS
# Pins are placed once the grid stands, so that each keeps clear of every supply shape on its
# layer. A group runs along one edge in the order given, alternating between two layers. The
# edge is named by the way it faces: a north-facing edge at y, or an east- or west-facing edge
# at x. Where a pin would land on a strap or its spacing, it and every later pin of the group
# move on past it.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Supply shapes of one layer as {along_min along_max} spans, for shapes that reach the strip of
# the given depth inside an edge, widened by the clearance.
proc supply_spans {layer facing edge depth clearance} {
  set block [ord::get_db_block]
  set edge [ord::microns_to_dbu $edge]
  set depth [ord::microns_to_dbu $depth]
  set clearance [ord::microns_to_dbu $clearance]
  switch $facing {
    north {set across_min [expr {$edge - $depth}]; set across_max $edge}
    east {set across_min [expr {$edge - $depth}]; set across_max $edge}
    west {set across_min $edge; set across_max [expr {$edge + $depth}]}
  }
  # Every strap that ends within 1 um of the pins counts. The straps stop at the last row's
  # rail, which lies at a different distance from the edge in the two revisions, and a tighter
  # reach gave the moved pins different places. Via pads count only within the clearance,
  # since those at the rails stand every 0.27 um along the notch's west edge.
  set reach [expr {$clearance + [ord::microns_to_dbu 1.0]}]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {$facing eq "north"} {
          set near [expr {[$box yMax] + $reach > $across_min && [$box yMin] - $reach < $across_max}]
        } else {
          set near [expr {[$box xMax] + $reach > $across_min && [$box xMin] - $reach < $across_max}]
        }
        if {!$near} continue
        set shapes {}
        set tolerance $reach
        if {[$box isVia]} {
          set tolerance $clearance
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] via_x via_y
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} {
              lappend shapes [list [expr {[$shape xMin] + $via_x}] [expr {[$shape yMin] + $via_y}] \
                [expr {[$shape xMax] + $via_x}] [expr {[$shape yMax] + $via_y}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          if {$facing eq "north"} {
            set across [list $y0 $y1]
            set along [list $x0 $x1]
          } else {
            set across [list $x0 $x1]
            set along [list $y0 $y1]
          }
          if {[lindex $across 1] + $tolerance > $across_min && [lindex $across 0] - $tolerance < $across_max} {
            lappend spans [list [ord::dbu_to_microns [expr {[lindex $along 0] - $clearance}]] \
              [ord::dbu_to_microns [expr {[lindex $along 1] + $clearance}]]]
          }
        }
      }
    }
  }
  return $spans
}

# Each pin sits on a track of its own layer. With M5 on a 0.048 um grid and M7 on a 0.064 um
# one, no single step puts alternating pins on both, and the router found no access to pins
# between tracks (DRT-0255).
proc place_pin_row {names layers facing edge start step limit} {
  set depth 0.2
  set clearance 0.1
  set tracks {}
  set spans {}
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {$facing eq "north"} {
      set positions [$grid getGridX]
    } else {
      set positions [$grid getGridY]
    }
    set origin [ord::dbu_to_microns [lindex $positions 0]]
    set pitch [ord::dbu_to_microns [expr {[lindex $positions 1] - [lindex $positions 0]}]]
    dict set tracks $layer [list $origin $pitch [ord::dbu_to_microns [$tech_layer getWidth]]]
    dict set spans $layer [supply_spans $layer $facing $edge $depth $clearance]
  }

  set shift 0.0
  set index 0
  set moved 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] origin pitch width
    set nominal [expr {$start + $index * $step + $shift}]
    set along [expr {$origin + round(($nominal - $origin) / $pitch) * $pitch}]
    set clear 0
    while {!$clear} {
      set clear 1
      foreach span [dict get $spans $layer] {
        lassign $span span_min span_max
        if {$along + $width / 2 > $span_min && $along - $width / 2 < $span_max} {
          set along [expr {$origin + ceil(($span_max + $width / 2 - $origin) / $pitch) * $pitch}]
          set clear 0
        }
      }
    }
    if {$along - $nominal > $pitch} {
      set shift [expr {$shift + $along - $nominal}]
      incr moved
    }
    if {$along > $limit} {
      utl::error FLW 13 "pin $name would lie at $along um, past the edge's end at $limit um"
    }
    switch $facing {
      north {
        set location [list $along [expr {$edge - $depth / 2}]]
        set size [list $width $depth]
      }
      east {
        set location [list [expr {$edge - $depth / 2}] $along]
        set size [list $depth $width]
      }
      west {
        set location [list [expr {$edge + $depth / 2}] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pin row from %s: %d pins to %.3f um, %d moved past supply shapes" \
    [lindex $names 0] [llength $names] $along $moved]
}

# Request link on the notch's south edge, eastward from 2 um off the corner. Only this group
# follows the notch's south edge, which is the edge that moves in revision B. Both links' pins
# stand 0.384 um apart, twice the earlier step, so that the request fanout and the return
# merge no longer meet both pin rows within the corner's first 60 um.
set request [concat req_credit req_valid [bits req_op 2] [bits req_bank 3] [bits req_row 8] \
  [bits req_be 32] [bits req_data 256]]
place_pin_row $request {M5 M7} north $notch_y 102 0.384 [expr {$tile_width - 2}]

# Return link and clock on the notch's west edge, northward from 2 um above revision A's corner
set return [concat clk ret_valid [bits ret_ecc 8] [bits ret_data 256]]
place_pin_row $return {M4 M6} east $notch_x $return_y 0.384 [expr {$tile_height - 2}]

# Reset, scan, diagnostics and AHB-Lite on the west arm's outer edge
set west [concat rst_n scan_en test_mode [bits scan_in 16] [bits scan_out 16] \
  diag_done diag_fail [bits diag_window 32] \
  hclk ahb_hresetn ahb_hsel ahb_hready [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] \
  [bits ahb_haddr 12] [bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [bits ahb_hrdata 32]]
place_pin_row $west {M4 M6} west 0 270 0.384 [expr {$tile_height - 2}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    utl::error FLW 6 "port [$bterm getName] has no pin"
  }
}

write_db $::env(BUILD_DIR)/2_pdn.odb
