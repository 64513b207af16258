read_db $::env(BUILD_DIR)/3_place.odb
source $::env(PROJECT_ROOT)/flow/tile/load.tcl
source $::env(PROJECT_ROOT)/flow/tile/report.tcl
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# CLOCK TREES
# The banks' clock pins form a tree of their own. The tree builder reads each bank's internal
# latency from its Liberty view (max_clock_tree_path) and clocks the pin that much earlier than
# the top's registers, so bank flops and top flops see the same edge. It balances at the command
# corner, which is set to the fast one, where hold is judged: the top's paths into the banks have
# setup slack to spare at the slow corner. Dummy loads are left out, because the tree builder
# finds no layout for the inverter it picks (CTS-0118).
#
# The leaf clusters take at most 20 sinks within 40 um. With 30 sinks within 60 um a BUFx8 leaf
# drove its cluster so slowly that sign-off found 491 of 8,308 clock pins over its 60 ps slew
# limit at TT on the routed tile; with 20 within 40 um, 9 clock pins were over it at TT on
# placement estimates at global route, against 848 with the larger clusters. Each leaf is a
# BUFx12f: with BUFx8 leaves, and the stray sinks below repaired, five pins behind one leaf of
# 20 sinks still read 61.6 ps at TT on the routed wires of revision A, and 69 clock drivers had
# a pin over 40 ps at TT on placement estimates at global route; with BUFx12f leaves one did,
# not a leaf (46.2 ps).
#
# The repeater rows between the bank rows take no clock buffer: the tree builder put the row-0
# banks' subtree there, on the way to their pins, which delayed their clock. The rows are
# blocked and their repeaters held until the tree is legalised.
set gap_blockage [create_blockage -region {0 100 516 112}]
set gap_cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$y >= [ord::microns_to_dbu 100] && $y < [ord::microns_to_dbu 112]} {
    $inst setPlacementStatus FIRM
    lappend gap_cells $inst
  }
}
sta::set_cmd_scene [sta::find_scene fast]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -sink_clustering_buffer BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R
sta::set_cmd_scene [sta::find_scene slow]
set_propagated_clock [all_clocks]

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  }
}
puts "clock tree cells: $clock_buffers"

# STRAY SINKS
# The tree builder's clusters are not bounded as asked. On the tree of commit 900a8e3 the leaf
# clkbuf_leaf_13_u_issue/issue_clk, a BUFx8 at x = 160 um, drove 15 registers between x = 121 and
# 146 um and 5 more at x = 236 to 241 um, whose clock slew was 81 ps at TT on placement estimates
# against the 60 ps limit; and single registers hung on a first-level buffer whose other loads
# are buffers (u_req_in/request[286] on clkbuf_1_0__f_u_req_in/request_clk, 62.6 ps early against
# the port registers' mean at SS on the routed tile, over the 50 ps port skew limit). Two repairs
# follow, each keeping a register's clock on its own gated clock:
# - a register on a net that also drives clock buffers moves to the nearest leaf below that net;
# - registers (clock gates too) more than stray_um from their leaf or delay buffer move to a new
#   buffer of the same master, placed at their centroid and driven from the old one's input net,
#   so at the same depth, one new buffer for each group of strays.
set stray_um 30.0
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_buffer_out {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc is_clock_buffer {inst} {
  return [expr {[string match clkbuf* [$inst getName]] && ![$inst isBlock]}]
}
proc register_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_clock_buffer $inst] && ![$inst isBlock]
        && [[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
# Leaf nets below a net, with their drivers.
proc leaves_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} continue
    set out [clock_buffer_out $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[string match clkbuf_leaf* [$inst getName]]} {
      lappend found [list $inst [$out getNet]]
    } else {
      lappend found {*}[leaves_below [$out getNet]]
    }
  }
  return $found
}
set moved_stragglers 0
set split_leaves 0
set moved_strays 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} continue
  set out [clock_buffer_out $inst]
  if {$out eq "NULL" || [set net [$out getNet]] eq "NULL"} continue
  set sinks [register_clock_sinks $net]
  if {![llength $sinks]} continue
  if {![string match clkbuf_leaf* [$inst getName]]} {
    set leaves [leaves_below $net]
    if {![llength $leaves]} continue
    foreach sink $sinks {
      lassign [inst_xy [$sink getInst]] sx sy
      set best {}
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_net
        lassign [inst_xy $leaf_inst] lx ly
        set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      $sink disconnect
      $sink connect $best
      puts [format "clock straggler: %s from %s to %s (%.1f um from its driver)" \
        [[$sink getInst] getName] [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
      incr moved_stragglers
    }
  }
}
proc splits_leaf {inst} {
  set name [$inst getName]
  return [expr {![$inst isBlock] && ([string match clkbuf_leaf* $name] || [string match *delaybuf_* $name])}]
}
set leaves_to_split {}
foreach inst [$block getInsts] {
  if {[splits_leaf $inst]} { lappend leaves_to_split $inst }
}
foreach inst $leaves_to_split {
  set out [clock_buffer_out $inst]
  if {$out eq "NULL" || [set net [$out getNet]] eq "NULL"} continue
  lassign [inst_xy $inst] dx dy
  set strays {}
  foreach sink [register_clock_sinks $net] {
    lassign [inst_xy [$sink getInst]] sx sy
    if {[ord::dbu_to_microns [expr {abs($sx - $dx) + abs($sy - $dy)}]] > $stray_um} {
      lappend strays $sink
    }
  }
  if {![llength $strays]} continue
  set input_net [[$inst findITerm A] getNet]
  # The strays are grouped around the one farthest from the driver: each group takes the strays
  # within stray_um of its seed, and gets a new buffer at its centroid.
  while {[llength $strays]} {
    set seed {}
    set seed_distance -1
    foreach sink $strays {
      lassign [inst_xy [$sink getInst]] sx sy
      set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
      if {$distance > $seed_distance} {
        set seed $sink
        set seed_distance $distance
      }
    }
    lassign [inst_xy [$seed getInst]] ex ey
    set group {}
    set rest {}
    foreach sink $strays {
      lassign [inst_xy [$sink getInst]] sx sy
      if {[ord::dbu_to_microns [expr {abs($sx - $ex) + abs($sy - $ey)}]] <= $stray_um} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set strays $rest
    set cx 0
    set cy 0
    foreach sink $group {
      lassign [inst_xy [$sink getInst]] sx sy
      incr cx $sx
      incr cy $sy
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set name "[$inst getName]_split$split_leaves"
    set leaf [odb::dbInst_create $block [$inst getMaster] $name]
    $leaf setLocation $cx $cy
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "[$net getName]_split$split_leaves"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $input_net
    [$leaf findITerm Y] connect $leaf_net
    foreach sink $group {
      $sink disconnect
      $sink connect $leaf_net
    }
    puts [format "clock leaf split: %s drives %d of its registers from a new buffer at %.1f, %.1f um" \
      [$inst getName] [llength $group] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    incr split_leaves
    incr moved_strays [llength $group]
  }
}
global_connect
puts "clock tree: $moved_stragglers stragglers moved to a leaf, $split_leaves new buffers for $moved_strays stray registers"

# BANK CLOCK PINS
# A row-0 bank's clock pin lies 112 um below the band's first row, where no cell can stand, and
# after the first pass's tree bank 3's pin had 587 ps of slew. Each bank pin gets a buffer of its
# own on the band's floor straight above it.
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "sb_bank"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/clk] \
    -location [list [ord::dbu_to_microns $x] 214.0] \
    -buffer_name bank_clock_buffer_$index -net_name bank_clock_$index
  [$pin getNet] setSigType CLOCK
  incr index
}

# LEGALISE
estimate_parasitics -placement
detailed_placement
odb::dbBlockage_destroy $gap_blockage
foreach inst $gap_cells {
  $inst setPlacementStatus PLACED
}

# CONSTRAINTS AGAIN
# The port budgets count from the mean arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
estimate_parasitics -placement
stage_report 4_cts_before_repair

# BANK LEAD FIGURES
# The lead is the mean arrival at the column's registers less the arrival at the bank's pin, both
# at the fast corner.
proc fast_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $found clk fast] * 1e12}]
}
proc column_mean {column} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sum 0.0
  set count 0
  dict for {pin corners} $registers {
    if {[string match u_column$column/* [get_full_name $pin]]} {
      set sum [expr {$sum + [dict get $corners fast] * 1e12}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 60 "no register of u_column$column on clk"
  }
  return [expr {$sum / $count}]
}

# ROOT DELAY TRIM
# The tree builder balances the registers against each bank's whole internal latency (152.6 ps
# at the fast corner), while the specification's window (Clock tree) asks for a lead of about
# 87 to 120 ps. On the layout of commit dac2571 the banks led their columns by 129 to 156 ps, the
# bank's own step below delayed every bank, and the registers kept some 40 ps at the fast corner
# (83 ps at the slow one) of insertion that no path needs. The latest branch of the tree is a
# bank's with no delay buffer, so the same number of delay buffers comes out of the head of the
# first delay chain on every other path, which moves every register by the same amount, while
# the smallest bank lead stays at least trim_floor.
set trim_floor 92.0
proc delay_buffer {inst} {
  return [expr {$inst ne "NULL" && ![$inst isBlock] && [string match delaybuf_* [$inst getName]]}]
}
proc chain_after {inst} {
  set chain [list $inst]
  while 1 {
    set loads {}
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![delay_buffer [lindex $loads 0]]} break
    lappend chain [lindex $loads 0]
  }
  return $chain
}
proc bank_leads {} {
  set leads {}
  for {set number 0} {$number < 8} {incr number} {
    lappend leads [expr {[column_mean [expr {$number % 4}]] - [fast_arrival [get_pins u_bank$number/clk]]}]
  }
  return $leads
}

# The first chain on each path from the root, and the shortest first chain above any register
# or clock gate; a path with none gives zero and no trim. A chain that clocks only banks stays.
set chains {}
set chain_used {}
set trim_most 1000
set paths [list [list [[$block findBTerm clk] getNet] -1 0]]
while {[llength $paths]} {
  lassign [lindex $paths end] net chain_index chain_length
  set paths [lrange $paths 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    set cell [[$inst getMaster] getName]
    if {![string match BUF* $cell] && ![string match INV* $cell]} {
      set trim_most [expr {min($trim_most, $chain_length)}]
      if {$chain_index >= 0} { dict set chain_used $chain_index 1 }
      if {![string match ICG* $cell]} continue
    }
    set next_index $chain_index
    set next_length $chain_length
    set out_inst $inst
    if {$chain_index < 0 && [delay_buffer $inst]} {
      set chain [chain_after $inst]
      set next_index [llength $chains]
      lappend chains $chain
      set next_length [llength $chain]
      set out_inst [lindex $chain end]
    }
    set out [clock_buffer_out $out_inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend paths [list [$out getNet] $next_index $next_length]
    }
  }
}
set trim_chains {}
dict for {index used} $chain_used {
  lappend trim_chains [lindex $chains $index]
}
set first_leads [bank_leads]
set trimmed 0
while {[llength $trim_chains] && $trimmed < $trim_most} {
  set leads [bank_leads]
  set step_delay 0.0
  foreach chain $trim_chains {
    set buffer [lindex $chain $trimmed]
    set step_delay [expr {max($step_delay, [fast_arrival [get_pins [$buffer getName]/Y]] \
      - [fast_arrival [get_pins [$buffer getName]/A]])}]
  }
  if {[tcl::mathfunc::min {*}$leads] - $step_delay < $trim_floor} break
  foreach chain $trim_chains {
    set buffer [lindex $chain $trimmed]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  estimate_parasitics -placement
  incr trimmed
}
puts [format "root delay trim: %d delay buffers from each of %d chains, smallest bank lead at the fast corner %.1f ps, then %.1f ps" \
  $trimmed [llength $trim_chains] [tcl::mathfunc::min {*}$first_leads] [tcl::mathfunc::min {*}[bank_leads]]]

# BANK CLOCK LEAD
# A bank's pin must lead the registers of its column by about 100 ps at the fast corner, the
# window that the specification derives (Clock tree): at most about 120 ps for the return path
# into the column, at least about 87 ps for the request path into the bank. The tree builder
# leaves leads from 100 to 210 ps, and the trim above takes off only what the smallest allows,
# so BUFx4 delay buffers go ahead of each bank's clock buffer until its lead is at most 105 ps.
set lead_limit 105.0
set delay_buffers 0
for {set number 0} {$number < 8} {incr number} {
  set column [expr {$number % 4}]
  set steps 0
  while 1 {
    set lead [expr {[column_mean $column] - [fast_arrival [get_pins u_bank$number/clk]]}]
    if {!$steps} {
      set first_lead $lead
    }
    if {$lead <= $lead_limit || $steps >= 8} break
    set driver_pin [get_pins -of_objects [get_nets -of_objects [get_pins u_bank$number/clk]] -filter "direction == output"]
    set driver [get_cells -of_objects $driver_pin]
    lassign [[sta::sta_to_db_inst $driver] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [get_full_name $driver]/A] \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
      -buffer_name bank_clock_delay_${number}_$steps -net_name bank_clock_delay_${number}_$steps
    set input_net [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
    set added [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]
    foreach iterm [[sta::sta_to_db_inst $added] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setSigType CLOCK }
    }
    estimate_parasitics -placement
    incr steps
    incr delay_buffers
  }
  puts [format "bank %d: clock lead at the fast corner %.1f ps from the tree, %.1f ps after %d delay buffers" \
    $number $first_lead $lead $steps]
  if {$lead > $lead_limit} {
    utl::warn FLW 61 "bank $number still leads its column by [format %.1f $lead] ps"
  }
}
detailed_placement
estimate_parasitics -placement
puts "bank clock delay buffers: $delay_buffers"

# The port budgets count from the mean arrival at the registers, which the delay buffers above and
# the request gate's below move. Read once after the tree, the budgets stayed where the mean had
# been: on revision B hold read +10.3 ps at the end of this stage and -12.0 ps at global route,
# whose session reads the constraints afresh, on req_valid into u_req_in/pin_history[0]. So the
# constraints are read again after each step that moves the tree.
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
estimate_parasitics -placement

# ROOM UNDER THE LINK PINS
# The request inputs' hold buffers filled the rows under the request pins, and the detailed router
# found no path from some of those pins down to their buffers (DRT-0255). The two rows under the
# notch's south edge and a 1 um strip beside its west edge are cleared along the pin groups
# before repair, and stay blocked through it, so that repair sees the cells where they stay
# rather than before the global-route stage moves them.
set groups {req_* {0 -0.54} ret_* {-1.0 0}}
foreach {pattern grow} $groups {
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  lassign $grow dx dy
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend clearings [odb::dbBlockage_create $block \
    [expr {$left + min(0, [ord::microns_to_dbu $dx])}] [expr {$bottom + min(0, [ord::microns_to_dbu $dy])}] \
    $right $top]
}
detailed_placement

# SLEW
# The tree's legalisation moves the row-0 repeaters' loads in the band, and some of their wires
# then break the slew limit on placement estimates.
repair_design

# REPAIR
# Setup goes first, so that hold repair sees the setup slack it has to keep.
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max -digits 1

# REQUEST GATE
# The request register's clock gate takes its enable from req_valid, whose budget counts from the
# mean arrival at the registers, but the gate is clocked at the head of its own subtree, 200 to
# 350 ps ahead of the registers behind it. After the tree and the setup repair its enable missed
# setup at the slow corner by 41 to 144 ps, on an input buffer, two gates and a driver. A BUFx4
# delay buffer goes ahead of the gate's clock pin, beside the gate, while that setup slack is
# negative, at most five times; each moves the gate's clock 30 to 55 ps later. The step follows
# the setup repair, so that the slack it reads is that of a repaired path. The registers behind
# the gate move as much, and the setup repair after it and the hold repair take up what that
# costs on the register's outputs and on the request inputs.
set gate u_req_in/u_request_gate/u_icg
proc gate_enable_slack {gate} {
  set path [find_timing_paths -to [get_pins $gate/ENA] -path_delay max]
  if {$path eq ""} {
    return 1e9
  }
  return [expr {[get_property $path slack] * 1.0}]
}
# The same buffers bring the request registers, the tile's input port registers, toward the
# mean arrival at the registers, from which sign-off measures port skew (at most 50 ps at every
# corner). On the routed tile of commit e85e643 the 301 request registers were clocked 661 to
# 692 ps at the slow corner against a mean of 727.5 ps (port skew 66.0 ps, the only clock miss);
# on that tree's placement estimates, 707 to 744 ps against a mean of 765.9 ps, 39.1 ps early on
# their own mean (50.5 ps once routed). So the gate also takes delay buffers while its registers'
# mean leads the mean at the slow corner by more than port_lead_limit, which centres them.
set port_lead_limit 15.0
# The registers' clock pins behind a gate, through the buffers of its subtree.
proc gated_register_pins {gate} {
  set found {}
  set out [[sta::sta_to_db_inst [get_cells $gate]] findITerm GCLK]
  set nets [list [$out getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        dict set found $iterm 1
      } elseif {![$master isBlock]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
proc request_lead {gate} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set behind [gated_register_pins $gate]
  set sum 0.0
  set gated_sum 0.0
  set gated 0
  dict for {pin corners} $registers {
    set arrival [expr {[dict get $corners slow] * 1e12}]
    set sum [expr {$sum + $arrival}]
    if {[dict exists $behind [sta::sta_to_db_pin $pin]]} {
      set gated_sum [expr {$gated_sum + $arrival}]
      incr gated
    }
  }
  if {!$gated} {
    utl::error FLW 62 "no request register found behind $gate"
  }
  return [expr {$sum / [dict size $registers] - $gated_sum / $gated}]
}
set gate_buffers 0
set first_slack [gate_enable_slack $gate]
set slack $first_slack
set first_lead [request_lead $gate]
set lead $first_lead
while {($slack < 0 || $lead > $port_lead_limit) && $gate_buffers < 5} {
  lassign [[sta::sta_to_db_inst [get_cells $gate]] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $gate/CLK] \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
    -buffer_name request_gate_delay_$gate_buffers -net_name request_gate_delay_$gate_buffers
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $gate/CLK]] \
    -filter "direction == output"]]
  foreach iterm [[sta::sta_to_db_inst $driver] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setSigType CLOCK }
  }
  estimate_parasitics -placement
  incr gate_buffers
  set slack [gate_enable_slack $gate]
  set lead [request_lead $gate]
}
puts [format "request gate: enable setup slack at the slow corner %.1f ps after the setup repair, %.1f ps after %d delay buffers" \
  $first_slack $slack $gate_buffers]
puts [format "request gate: its registers' mean arrival leads the registers' mean at the slow corner by %.1f ps, %.1f ps after the delay buffers" \
  $first_lead $lead]
if {$gate_buffers} {
  detailed_placement
  read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
  estimate_parasitics -placement
}

repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max -digits 1

# Hold is repaired with scan enable and test mode free, so that the chains' shift paths get
# their buffers too. The request inputs and the banks' inputs take several buffers each, more
# than the stock ceiling of 20% of the cells allows.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1

# SETUP AFTER HOLD
# Hold buffers land on paths that also end at a clock gate's enable inside the request queue; on
# revision B with the tree stage of commit 900a8e3 setup then read -88.5 ps at global route. A
# second setup repair that keeps the hold buffers, and a second hold repair for what it costs,
# took that to +0.3 ps (the run record "Tile: the smaller leaf clusters routed, and the
# post-route repair on a database read back").
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
report_worst_slack -max -digits 1

# GATE CLOCKS
# What the setup repair leaves on a clock gate's enable comes from skew: on revision B,
# u_req_in/queue_empty is clocked at 922.8 ps at SS, behind the delay buffers that balance the
# top's registers against the banks' insertion, and the entry gates that it enables at 631.3 ps,
# at the head of their own subtrees. As for the request gate above, a BUFx4 goes ahead of each
# gate's clock pin while its enable has less than gate_margin of setup slack, at most three
# times a gate. The margin is for the second hold repair below, which cost those enables 10 ps.
set gate_margin 10.0
set gate_clock_buffers 0
proc delay_gate_clocks {margin} {
  global gate gate_clock_buffers
  set added 0
  foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    if {$name eq $gate} continue
    set before [gate_enable_slack $name]
    set slack $before
    set steps 0
    while {$slack < $margin && $steps < 3} {
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
        -buffer_name gate_clock_delay_${gate_clock_buffers} -net_name gate_clock_delay_${gate_clock_buffers}
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/CLK]] \
        -filter "direction == output"]]
      foreach iterm [[sta::sta_to_db_inst $driver] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setSigType CLOCK }
      }
      estimate_parasitics -placement
      incr steps
      incr gate_clock_buffers
      incr added
      set slack [gate_enable_slack $name]
    }
    if {$steps} {
      puts [format "gate clock: %s enable setup slack %.1f ps, %.1f ps after %d delay buffers" $name $before $slack $steps]
    }
  }
  return $added
}
delay_gate_clocks $gate_margin
puts "gate clock delay buffers: $gate_clock_buffers"
if {$gate_clock_buffers} {
  detailed_placement
  read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
  report_worst_slack -max -digits 1
}

unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1

# HOLD BUFFERS OFF SETUP PATHS
# The hold repair drives a whole net's loads from its buffer where only some of them need the
# delay. On revision B with the tree stage of commit a14c346, u_req_in/queue_empty's inverter
# drove two hold buffers in series (78 ps at SS), put there for one OR5 on the way to
# u_issue/issue_data[6] (hold +26.8 ps at FF behind them), and behind them the BUFx5 that feeds
# the entry gates' enables, whose hold slack was +53.3 ps and setup -27.4 ps at global route.
# Each load of a hold buffer with less than bypass_setup of setup slack in the func mode is
# moved to the buffer's input net, and moved back unless its hold slack is then still at least
# bypass_hold, judged with scan enable and test mode free as in the hold repair, so that shift
# paths count too, and its setup slack has grown. The loads move in batches, one parasitic
# estimate a batch: with one estimate a move the stage took 2,499 s at three threads on
# revision B, against 835 s at five without the step.
# Loads that read less than bypass_floor are left alone. On revision B the loads of the request
# inputs' hold buffers read -1,377 to -1,661 ps of setup slack through get_property in the func
# mode, against a worst setup slack of tens of ps in the stage's own report; what the property
# reports there is not understood.
set bypass_setup 10.0
set bypass_hold 10.0
set bypass_floor -200.0
proc sta_pin {iterm} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
proc bypass_hold_buffers {} {
  global bypass_setup bypass_hold bypass_floor
  set block [ord::get_db_block]
  set bypassed 0
  set kept 0
  set refused {}
  set pass 0
  while {$pass < 4} {
    incr pass
    # Candidates: setup in the func mode
    set moves {}
    foreach inst [$block getInsts] {
      if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
      set in [$inst findITerm A]
      set out [$inst findITerm Y]
      if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set pin [sta_pin $load]
        if {$pin eq "" || [dict exists $refused [get_full_name $pin]]} continue
        set setup [get_property $pin slack_max]
        if {$setup < $bypass_setup && $setup > $bypass_floor} {
          lappend moves [list $load $pin $inst [$in getNet] [$out getNet] $setup]
        }
      }
    }
    if {![llength $moves]} break
    unset_case_analysis [get_ports {scan_en test_mode}]
    set holds {}
    foreach move $moves {
      lassign $move load pin
      lappend holds [get_property $pin slack_min]
    }
    foreach move $moves {
      lassign $move load pin inst in_net
      $load disconnect
      $load connect $in_net
    }
    estimate_parasitics -placement
    set back 0
    set taken {}
    foreach move $moves hold_before $holds {
      lassign $move load pin inst in_net out_net setup
      set hold [get_property $pin slack_min]
      if {$hold < $bypass_hold} {
        $load disconnect
        $load connect $out_net
        dict set refused [get_full_name $pin] 1
        incr kept
        incr back
        puts [format "hold bypass: %s stays behind %s (setup %.1f ps, hold %.1f ps, %.1f ps ahead of it)" \
          [get_full_name $pin] [$inst getName] $setup $hold_before $hold]
      } else {
        lappend taken [list $pin $inst $setup $hold_before $hold $load $out_net]
      }
    }
    if {$back} {
      estimate_parasitics -placement
    }
    # A move must gain setup: one that does not (a hold buffer's load moved onto an input port's
    # net read -1,620 ps) goes back too.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set back 0
    set gained 0
    foreach item $taken {
      lassign $item pin inst setup hold_before hold load out_net
      set setup_after [get_property $pin slack_max]
      if {$setup_after <= $setup} {
        $load disconnect
        $load connect $out_net
        dict set refused [get_full_name $pin] 1
        incr kept
        incr back
        puts [format "hold bypass: %s stays behind %s (setup %.1f ps, %.1f ps ahead of it)" \
          [get_full_name $pin] [$inst getName] $setup $setup_after]
      } else {
        incr bypassed
        incr gained
        puts [format "hold bypass: %s moved ahead of %s (setup %.1f to %.1f ps, hold %.1f to %.1f ps)" \
          [get_full_name $pin] [$inst getName] $setup $setup_after $hold_before $hold]
      }
    }
    if {$back} {
      estimate_parasitics -placement
    }
    if {!$gained} break
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # A hold buffer in a chain can lose every load to the buffer ahead of it; it goes, with its net.
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    set out [$inst findITerm Y]
    set out_net [$out getNet]
    set loads 0
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      incr loads [llength [$out_net getBTerms]]
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
      if {$out_net ne "NULL"} { odb::dbNet_destroy $out_net }
      incr removed
    }
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  puts "hold bypass: $bypassed loads moved ahead of their hold buffers, $kept stay, in $pass passes;\
 $removed hold buffers left without loads removed"
  report_worst_slack -max -digits 1
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_worst_slack -min -digits 1
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
bypass_hold_buffers

# A gate whose enable still misses after that has its clock delayed, with no margin now, and the
# hold repair and the bypass follow once more for what the delay costs the registers behind it.
if {[delay_gate_clocks 0.0]} {
  detailed_placement
  read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  bypass_hold_buffers
}
puts "gate clock delay buffers in all: $gate_clock_buffers"

# DETAILED PLACEMENT
detailed_placement
foreach clearing $clearings {
  odb::dbBlockage_destroy $clearing
}
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/4_cts.odb

# REPORTS
estimate_parasitics -placement
stage_report 4_cts
