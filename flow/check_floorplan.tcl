read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# EXPECTED
set die_size {120.0 100.0}
set utilization_limit 54.0
set macro_orients {u_data0 MY u_data1 R0 u_data2 MY u_data3 R0 u_check MY}
# CHECK_ORIENT replaces the planned orientations, so that a wrong plan can be shown to fail.
if {[info exists ::env(CHECK_ORIENT)]} { set macro_orients $::env(CHECK_ORIENT) }
set face_gap 10.0
set keep_out 2.0
set signal_pin_layers {M3 M5}
set supply_pin_layers {M6}
set top_layer M6
set chain_count 4

set failures 0
proc item {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}
proc um {value} { format %.3f [ord::dbu_to_microns $value] }

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
item outline [expr {abs($width - [lindex $die_size 0]) < 0.001 && abs($height - [lindex $die_size 1]) < 0.001}] \
  "die $width x $height um, plan [join $die_size { x }]"

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
  if {[$master isBlock] || ([$master isCore] && ![$master isFiller])} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
item utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of the core (cells, taps and SRAMs), limit %.0f%%" $utilization $utilization_limit]

# SRAMS
set sram_names {}
foreach inst $macros {
  lappend sram_names [regsub {\.u_ram$} [$inst getName] {}]
}
item sram_count [expr {[llength $macros] == [dict size $macro_orients]}] "[llength $macros] SRAMs: [lsort $sram_names]"
set faces {}
foreach inst $macros {
  set name [regsub {\.u_ram$} [$inst getName] {}]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set expected [expr {[dict exists $macro_orients $name] ? [dict get $macro_orients $name] : "none"}]
  item orient/$name [expr {$orient eq $expected}] "$orient, plan $expected"
  set status [$inst getPlacementStatus]
  item fixed/$name [expr {$status in {FIRM LOCKED COVER}}] "placement status $status"
  # place_macro puts the SRAM pins on M4 tracks, which may lift an SRAM off the core edge.
  item south/$name [expr {[$box yMin] - [$core yMin] < [ord::microns_to_dbu 0.1]}] \
    "lower edge at [um [$box yMin]] um, core edge at [um [$core yMin]] um"
  # Pins lie on the west edge of the LEF, so an unmirrored SRAM faces west.
  if {$orient eq "MY"} {
    lappend faces [list [$box xMax] east $name]
  } else {
    lappend faces [list [$box xMin] west $name]
  }
}
set faces [lsort -integer -index 0 $faces]
for {set i 0} {$i < [llength $faces]} {incr i} {
  lassign [lindex $faces $i] x side name
  set next [lindex $faces [expr {$i + 1}]]
  if {$side eq "east" && [lindex $next 1] eq "west"} {
    lassign $next next_x next_side next_name
    set gap [ord::dbu_to_microns [expr {$next_x - $x}]]
    item faces/$name [expr {abs($gap - $face_gap) <= 0.5}] "faces $next_name across $gap um, plan $face_gap um"
    incr i
  } elseif {$side eq "east" && $i + 1 == [llength $faces]} {
    item faces/$name 1 "faces the logic at the east end"
  } else {
    item faces/$name 0 "pins face $side with no SRAM facing them"
  }
}

# KEEP-OUTS
set margin [ord::microns_to_dbu $keep_out]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    set dx [expr {max([$halo xMin] - [$box xMax], [$box xMin] - [$halo xMax], 0)}]
    set dy [expr {max([$halo yMin] - [$box yMax], [$box yMin] - [$halo yMax], 0)}]
    if {max($dx, $dy) < $margin - 10} { lappend intruders [$inst getName] }
  }
}
item keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $keep_out um of an SRAM [lrange $intruders 0 4]"

# PINS
set off_edge {}
set off_layer {}
set supply_off {}
set pin_x {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ni $supply_pin_layers} { lappend supply_off "[$bterm getName]/$layer" }
        continue
      }
      if {[$box yMax] != [$die yMax]} { lappend off_edge [$bterm getName] }
      if {$layer ni $signal_pin_layers} { lappend off_layer "[$bterm getName]/$layer" }
      dict set pin_x [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
item pins/north_edge [expr {[llength $off_edge] == 0}] \
  "[dict size $pin_x] signal pins, [llength $off_edge] off the north edge [lrange $off_edge 0 4]"
item pins/layers [expr {[llength $off_layer] == 0}] \
  "[llength $off_layer] signal pins off [join $signal_pin_layers {, }] [lrange $off_layer 0 4]"
item pins/supply [expr {[llength $supply_off] == 0}] \
  "[llength $supply_off] supply pin shapes off [join $supply_pin_layers {, }] [lrange [lsort -unique $supply_off] 0 4]"
set disorder 0
foreach bus {req_data ret_data} {
  for {set i 1} {$i < 256} {incr i} {
    if {[dict get $pin_x "$bus\[$i\]"] <= [dict get $pin_x "$bus\[[expr {$i - 1}]\]"]} { incr disorder }
  }
}
item pins/data_order [expr {$disorder == 0}] "$disorder request or return data bits out of west-to-east bit order"

# SCAN
set plain {}
set scan_flops 0
set scan_enable_loads {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set cell [$master getName]
  if {[string match SDFH* $cell]} {
    incr scan_flops
    lappend scan_enable_loads [$inst findITerm SE]
  } elseif {[string match ICG* $cell]} {
    lappend scan_enable_loads [$inst findITerm SE]
  } else {
    lappend plain "[$inst getName] ($cell)"
  }
}
item scan/flops [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] other registers [lrange $plain 0 4]"

# Follow each SE pin back through buffers to its port.
set scan_enable [$block findBTerm scan_en]
set strays {}
foreach iterm $scan_enable_loads {
  set net [$iterm getNet]
  set reached 0
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] >= 0} {
      set reached 1
      break
    }
    set buffer ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq ""} break
    set net [[$buffer findITerm A] getNet]
  }
  if {!$reached} { lappend strays "[[$iterm getInst] getName]/SE" }
}
item scan/enable [expr {[llength $strays] == 0}] \
  "[llength $scan_enable_loads] SE pins of scan flops and clock gates, [llength $strays] not driven from scan_en [lrange $strays 0 4]"

# CHAINS
# Stitching comes after global placement, so a database of an earlier stage fails here.
set stage [file rootname [file tail $::env(CHECK_DB)]]
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set before_stitching [regexp {^(1_|2_|floorplan|pdn|synth)} $stage]

# The driver of a net past any repair buffers and inverters, as {port NAME}, {cell INSTANCE} or {}.
proc chain_driver {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [list cell $driver] }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set links {}
set stray_inputs {}
set latches 0
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    set input [$inst findITerm SI]
  } elseif {[string match DLL* $cell]} {
    set input [$inst findITerm D]
    incr latches
  } else {
    continue
  }
  lassign [chain_driver [$input getNet]] kind driver
  if {$kind eq "port" && [string match {scan_in\[*\]} $driver]} {
    dict lappend links $driver $inst
  } elseif {$kind ne "cell"} {
    lappend stray_inputs "[$inst getName] ([expr {$kind eq {port} ? $driver : {no driver}}])"
  } elseif {$driver eq $inst} {
    lappend stray_inputs "[$inst getName] (own QN)"
  } elseif {[regexp {^(SDFH|DLL)} [[$driver getMaster] getName]]} {
    dict lappend links $driver $inst
  } else {
    lappend stray_inputs "[$inst getName] ([[$driver getMaster] getName])"
  }
}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port ne "NULL"} { dict set ends [lindex [chain_driver [$port getNet]] 1] $chain }
}

# Follow each chain from its scan_in to the scan_out of the same number.
set lengths {}
set chained 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set at "scan_in\[$chain\]"
  set length 0
  set steps 0
  while {[dict exists $links $at] && [incr steps] <= $scan_flops + $latches} {
    if {[llength [dict get $links $at]] != 1} {
      lappend broken "chain $chain forks after $at"
      break
    }
    set at [lindex [dict get $links $at] 0]
    incr length [string match SDFH* [[$at getMaster] getName]]
  }
  if {![dict exists $ends $at] || [dict get $ends $at] != $chain} {
    lappend broken "chain $chain stops after $length flops"
  }
  lappend lengths $length
  incr chained $length
}
if {$before_stitching} { lappend broken "stage $stage comes before stitching" }
item scan/stitch [expr {[llength $stray_inputs] == 0}] \
  "[llength $stray_inputs] scan inputs not driven by a scan flop, scan_in or lock-up latch [lrange $stray_inputs 0 2]"
item scan/chains [expr {[llength $broken] == 0 && $chained == $scan_flops}] \
  "$chain_count chains of [join $lengths {, }] flops, $chained of $scan_flops chained, $latches lock-up latches [lrange $broken 0 2]"

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
item layers/flow [expr {$max_level > 0 && $max_level <= $top_level}] \
  "signal routing set up to routing level $max_level, $top_layer is level $top_level"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} continue
      if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName]/[$layer getName]" }
    }
  }
}
item layers/grid [expr {[llength $high] == 0}] "[llength $high] supply shapes above $top_layer [lrange [lsort -unique $high] 0 4]"

puts "$failures of the floorplan and scan items failed"
exit [expr {$failures > 0}]
