set block [ord::get_db_block]
set chain_count 4
set band_height 2.16
set port_buffer BUFx2_ASAP7_75t_R

# SCAN FLOPS BY CLOCK
# Synchroniser flops stay out of the chains, so that none can end a chain.
set flops {}
set clock_names {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match -nocase *sync* [$inst getName]]} continue
  set clock [get_full_name [get_property $pin clocks]]
  if {[llength $clock] != 1} {
    utl::error FLW 20 "[$inst getName] is clocked by {$clock}, not by exactly one clock"
  }
  dict lappend clock_names $clock $inst
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Every chain of the bank is on clk, so no chain changes clock and none needs a lock-up latch.
if {[dict size $clock_names] != 1} {
  utl::error FLW 21 "scan flops on clocks {[dict keys $clock_names]}, but the chains are built for one clock"
}
set clock [lindex [dict keys $clock_names] 0]

# ORDER BY LOCATION
# Each chain takes a vertical stripe of equal flop count. It runs south through the stripe's
# west half and back north through its east half, in bands that alternate direction, so both
# chain ends lie near the north edge with the scan ports.
proc serpentine {flops band direction} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set east 0
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$east} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set east [expr {!$east}]
  }
  return $order
}

set band [ord::microns_to_dbu $band_height]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band decreasing] \
    [serpentine [lrange $stripe $half end] $band increasing]]
  lappend chains [lmap flop $order { lindex $flop 0 }]
  incr start $length
}

# PORT BUFFERS
proc port_buffer {block master name location} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [[ord::get_db_block] getCoreArea]
  return [list [$box xMin] [expr {[$core yMax] - [ord::microns_to_dbu 1.08]}]]
}

# The database escapes brackets in flattened names, and the netlist does not.
proc netlist_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# STITCH
set master [[ord::get_db] findMaster $port_buffer]
set wire_length 0
set lines [list [join {chain clock length scan_in scan_out first_flop last_flop} \t]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set buffer [port_buffer $block $master "scan_in_buffer_$chain" [pin_location $in_port]]
  [$buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  set last_box [$buffer getBBox]

  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set box [$inst getBBox]
    incr wire_length [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
    set last_box $box
  }

  # The RTL ties scan_out low until this point, so its tie cell goes.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set buffer [port_buffer $block $master "scan_out_buffer_$chain" [pin_location $out_port]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  lappend lines [join [list $chain $clock [llength $order] [$in_port getName] [$out_port getName] \
    [netlist_name [lindex $order 0]] [netlist_name [lindex $order end]]] \t]
}
puts [format "scan chains: %d flops in %d chains on %s, %.0f um of flop-to-flop distance" $total \
  $chain_count $clock [ord::dbu_to_microns $wire_length]]

set report [open $::env(BUILD_DIR)/reports/scan_chains.tsv w]
puts $report [join $lines \n]
close $report
