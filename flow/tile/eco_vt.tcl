# SLEW ECO ON THE ROUTED DATABASE
# The repair stage's last report on revision A (commit 3439799's flow, the run record "Tile:
# revision A routed and repaired with the bank channels closed and the request registers centred")
# left one pin over the slew limit: an INVx2 whose two loads lie 117.9 um apart, 1.6 ps over at SS,
# which two rounds of repair did not buffer. A cell of another threshold voltage in the kit has the
# same footprint and the same pins, so swapping it changes no wire and needs no route. This stage
# reads the repaired database with that stage's extraction, and while a pin is over the limit at
# any corner it gives the net's driver the next faster threshold (RVT to LVT, LVT to SLVT) of the
# same cell, at most three passes. A driver that has no faster threshold, or whose faster cell
# differs in size or pins, is listed and left. The stage then writes its timing, area and Vt report
# as the other stages do; the remaining violations, if any, are sign-off's to judge.
read_db $::env(BUILD_DIR)/5_2_eco.odb
source $::env(PROJECT_ROOT)/flow/tile/load.tcl
source $::env(PROJECT_ROOT)/flow/tile/report.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
set_dont_use $::env(DONT_USE)

# The repair stage's extraction of the same wires, read as that stage reads it: the constraints
# again after the parasitics, then the parasitics once more.
set spef $::env(BUILD_DIR)/5_2_eco.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
foreach corner $corners {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports

# The pins over the slew limit at any corner, from the timer's own report. A line in the slew
# section that is not understood stops the stage.
proc slew_violations {file} {
  report_check_types -max_slew -violators > $file
  set f [open $file]
  set text [read $f]
  close $f
  set pins {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set section $kind
    } elseif {$section eq "slew" && [string match "*VIOLATED*" $line]} {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
        utl::error FLW 40 "slew report line not understood: $line"
      }
      dict set pins $pin $slew
    }
  }
  return $pins
}

# The cell that drives the net of an instance pin.
proc driver_of {block pin} {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    return ""
  }
  if {[$iterm isOutputSignal]} {
    return $inst
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The same cell at the next faster threshold, if it has the same size and pins.
proc faster_master {db master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq ""} {
    return ""
  }
  set other [$db findMaster ${base}_ASAP7_75t_$next]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]
      || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  set terms [lsort [lmap t [$master getMTerms] {$t getName}]]
  if {$terms ne [lsort [lmap t [$other getMTerms] {$t getName}]]} {
    return ""
  }
  return $other
}

set swapped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [slew_violations $reports/5_3_vt_pass${pass}_slew.txt]
  puts "slew eco, pass $pass: [dict size $pins] pins over the slew limit"
  if {![dict size $pins]} {
    break
  }
  set drivers {}
  dict for {pin slew} $pins {
    set inst [driver_of $block $pin]
    if {$inst eq ""} {
      puts "  $pin slew $slew: no cell driver, left"
      continue
    }
    dict set drivers [$inst getName] $inst
  }
  set changed 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set other [faster_master $db $master]
    if {$other eq ""} {
      puts "  $name [$master getName]: no faster cell of the same footprint, left"
      continue
    }
    if {![$inst swapMaster $other]} {
      utl::error FLW 41 "$name: swap from [$master getName] to [$other getName] refused"
    }
    puts "  $name: [$master getName] to [$other getName]"
    incr changed
  }
  incr swapped $changed
  if {!$changed} {
    break
  }
}
puts "slew eco: $swapped cells swapped to a faster threshold"

stage_report 5_3_vt
write_db $::env(BUILD_DIR)/5_3_vt.odb
