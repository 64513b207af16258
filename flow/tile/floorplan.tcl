set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_VIEWS)/sb_bank.lef
read_verilog $build_dir/synth/1_2_yosys.v
link_design sb_tile
source $::env(PROJECT_ROOT)/flow/tile/load.tcl
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# OUTLINE
# The tag pipeline owns the north-east notch. With the outline given as a polygon, OpenROAD
# obstructs every layer of the notch and makes no rows in it. The core starts one row up,
# because the grid's straps reach half a rail beyond the core.
source $::env(PROJECT_ROOT)/flow/tile/outline.tcl
puts "tile revision $::env(TILE_REVISION): notch x $notch_x to $tile_width, y $notch_y to $tile_height"
set outline [list 0 0 $tile_width 0 $tile_width $notch_y $notch_x $notch_y \
  $notch_x $tile_height 0 $tile_height]
set core [list 0 0.27 $tile_width 0.27 $tile_width $notch_y $notch_x $notch_y \
  $notch_x $tile_height 0 $tile_height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [ord::microns_to_dbu $notch_x] && [$box yMin] <= [ord::microns_to_dbu $notch_y]
      && [$box xMax] >= [[$block getDieArea] xMax] && [$box yMax] >= [[$block getDieArea] yMax]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    utl::error FLW 1 "the notch is open on [$layer getName]"
  }
}
if {![llength [$block getBlockages]]} {
  utl::error FLW 2 "the notch has no placement blockage"
}

# ROWS
# The band and the west arm take the logic. Their rows start at row 790 (213.3 um), which
# leaves 1.3 um above the upper bank row to the router that reaches the banks' north pins.
# The 12 um gap between the bank rows keeps twelve rows for the row-0 banks' output repeaters,
# 1.52 um above those banks' north pins, with the gap's upper 7.24 um left to the wires that
# run along it to the column channels.
set logic_floor 213.3
set gap_rows {101.52 104.76}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  set in_gap [expr {$row_y >= [ord::microns_to_dbu [lindex $gap_rows 0]]
    && $row_y < [ord::microns_to_dbu [lindex $gap_rows 1]]}]
  if {$row_y < [ord::microns_to_dbu $logic_floor] && !$in_gap} {
    odb::dbRow_destroy $row
  }
}
set gap_count 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [ord::microns_to_dbu $logic_floor]} {
    incr gap_count
  }
}
if {$gap_count != 12} {
  utl::error FLW 7 "expected 12 repeater rows between the bank rows, found $gap_count"
}

# The band's top row ends 0.05 um under the notch, whose obstruction keeps every strap off
# that row's upper rail. The rail, VSS, was then fed only from the west arm and dropped 105 mV
# at the band's east end, so the row goes.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [ord::microns_to_dbu $notch_x]
      && [$box yMax] > [ord::microns_to_dbu [expr {$notch_y - 0.27}]]} {
    odb::dbRow_destroy $row
  }
}

# BANKS
# Bank b hangs off column b % 4 of the band and sits in row b / 4, counted from the south.
# The column pitch is a multiple of 0.144 um, the common pitch of the M3 and M5 tracks, so that
# the pins of every bank lie on the tile's tracks as they do on the bank's own. The channels are
# then 11.904 um wide.
set bank_pitch_x 131.904
set bank_pitch_y 112
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sb_bank"} {
    continue
  }
  if {![regexp {^u_bank([0-7])$} [$inst getName] -> number]} {
    utl::error FLW 3 "unexpected bank instance [$inst getName]"
  }
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [expr {$bank_pitch_x * ($number % 4)}]] \
    [ord::microns_to_dbu [expr {$bank_pitch_y * ($number / 4)}]]
  $inst setPlacementStatus FIRM
  lappend banks $inst
}
if {[llength $banks] != 8} {
  utl::error FLW 4 "expected eight banks, found [llength $banks]"
}

# Every signal port of the bank must face the band, that is lie on its north edge.
set bank_master [[lindex $banks 0] getMaster]
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[[$mterm getBBox] yMax] != [$bank_master getHeight]} {
    utl::error FLW 5 "bank port [$mterm getName] is not on the north edge"
  }
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  set box [$inst getBBox]
  puts [format "%-8s %s  x %7.3f to %7.3f  y %7.3f to %7.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

# SCAN FLOPS
source $::env(PROJECT_ROOT)/flow/tile/scan_swap.tcl

# TAPS
# The rows already keep 1.3 um off the banks, so no further halo cuts them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

# CELL COUNT
set own_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr own_cells
  }
}
puts "sb_tile own cells: $own_cells"

write_db $build_dir/1_floorplan.odb
