set reports $::env(BUILD_DIR)/reports

# CLOCK ARRIVALS
# Arrivals come from the SDC's own latency helper, midway between early and late, so these
# figures are the ones that the port budgets count from.
proc report_clock_arrivals {stage} {
  set macros [::clock_arrival::macros]
  set registers [dict get [::clock_arrival::latencies $macros] clk]
  set everything [dict get [::clock_arrival::latencies] clk]
  set lines {}
  foreach corner [sta::scenes] {
    foreach {group pins} [list registers $registers srams [dict filter $everything script {pin corners} {
      expr {[[[$pin instance] cell] name] in $macros}
    }]] {
      set times {}
      dict for {pin corners} $pins { lappend times [expr {[dict get $corners $corner] * 1e12}] }
      if {![llength $times]} continue
      lappend lines [format "%-6s %-9s %5d pins  min %6.1f  max %6.1f  mean %6.1f ps" $corner $group \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
  set file [open $::reports/${stage}_clock_arrival.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# TIMING SUMMARY
proc report_stage {stage} {
  report_design_area
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner [sta::scenes] {
    puts [format "%s: setup %.1f ps, hold %.1f ps" $corner [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  report_clock_skew -setup -digits 1 > $::reports/${stage}_clock_skew.rpt
  report_clock_skew -hold -digits 1 >> $::reports/${stage}_clock_skew.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.rpt
  report_clock_arrivals $stage
  report_vt_mix
}

# VT MIX
proc report_vt_mix {} {
  set count {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell] && [regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
      dict incr count $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  puts [format "Vt mix of %d cells: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $count R] \
    [dict get $count L] [dict get $count SL] [expr {100.0 * [dict get $count SL] / $cells}]]
}
