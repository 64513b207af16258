# Timing, area and Vt figures of a stage, with its worst paths written under reports/.
proc stage_report {stage {tree_built 1}} {
  set reports $::env(BUILD_DIR)/reports
  set block [ord::get_db_block]

  report_design_area
  set vt_count {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match TAPCELL* $cell] && ![string match FILLER* $cell]
        && [regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
      dict incr vt_count $vt
    }
  }
  set logic_cells [tcl::mathop::+ {*}[dict values $vt_count]]
  puts [format "%s: Vt mix of %d cells: RVT %d, LVT %d, SLVT %d (%.1f%%)" $stage $logic_cells \
    [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] \
    [expr {100.0 * [dict get $vt_count SL] / $logic_cells}]]

  puts "$stage: setup"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts "$stage: hold"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1

  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 -format full_clock_expanded > $reports/${stage}_worst_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  if {$tree_built} {
    report_clock_skew -digits 1 > $reports/${stage}_clock_skew.txt
    report_clock_latency -digits 1 > $reports/${stage}_clock_latency.txt
  }
}
