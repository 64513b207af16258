set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set side [dict get {SS max FF min} $corner]
set out $::env(FLAT_OUT)
set placed [expr {$::env(FLAT_TILE_SPEF) eq ""}]
file mkdir $out

proc result {args} { puts "FLAT [join $args \t]" }
proc fail {message} {
  result error $message
  exit 1
}

# LIBRARIES
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }

# NETLISTS
# The bank's own netlist is read ahead of the tile's, so that sb_bank links as a module and
# not as a black box.
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
if {![link_design sb_tile]} { fail "link_design sb_tile failed" }

set banks [get_cells -filter "ref_name == sb_bank" *]
if {[llength $banks] != 8} { fail "[llength $banks] instances of sb_bank at the top, expected 8" }
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} { fail "[get_full_name $bank] is linked as a black box" }
}
set unlinked {}
set per_bank {}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked $name }
  if {[regexp {^(u_bank\d+)/} $name -> bank]} { dict incr per_bank $bank }
}
if {[llength $unlinked]} { fail "[llength $unlinked] leaf instances have no Liberty cell: [lrange $unlinked 0 4]" }
set counts {}
foreach bank $banks {
  set name [get_full_name $bank]
  if {![dict exists $per_bank $name]} { fail "$name holds no cells" }
  lappend counts [dict get $per_bank $name]
}
if {[llength [lsort -unique $counts]] != 1} { fail "the banks hold different cell counts: $counts" }
result cells [llength [sta::network_leaf_instances]] [lindex $counts 0]

# PARASITICS
# The tile's SPEF covers its own nets up to the bank pins, and each bank's SPEF is read under
# its instance. The tile's SPEF has '|' for its divider, since its flat names hold slashes
# (u_bist/u_regs/_1592_ is one instance). read_spef takes each file's divider from its header
# and escapes the other slashes against the session's divider, which therefore stays '/'. With
# the session's divider set to '|' while the tile's SPEF was read, those names were looked up
# unescaped and 63,876 drivers were left without parasitics.
proc read_parasitics {} {
  global placed
  if {$placed} return
  set files [list $::env(FLAT_TILE_SPEF) {}]
  foreach path $::env(FLAT_BANK_PATHS) { lappend files $::env(FLAT_BANK_SPEF) $path }
  foreach {file path} $files {
    if {![file readable $file]} { fail "cannot read $file" }
    if {$path eq ""} {
      set status [catch { read_spef $file } message]
    } else {
      set status [catch { read_spef -path $path $file } message]
    }
    if {$status} { fail "read_spef [expr {$path eq {} ? {} : "-path $path "}]$file: $message" }
  }
}
read_parasitics

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the top's own registers, as in the tile's
# sign-off, which sees each bank as a Liberty macro. The bank clock pins are cut while the SDC
# takes that mean, so that no bank register is counted. The mean is measured in this session
# rather than read from sign-off's SDC, so that it comes from the same parasitics as the paths.
set ::clock_tree_built [expr {!$placed}]
set bank_clocks [get_pins -of_objects $banks -filter "name == clk"]
if {[llength $bank_clocks] != 8} { fail "[llength $bank_clocks] bank clock pins found, expected 8" }
set_disable_timing $bank_clocks
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $out

set bank_names [lmap bank $banks { get_full_name $bank }]
set referenced {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  result reference "$clock at $pin"
  lappend referenced $clock
  if {[lindex [split $pin /] 0] in $bank_names} { fail "the $clock reference $pin lies in a bank" }
}
if {!$placed} {
  set_cmd_units -time ns
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ni $referenced} { fail "no register of the top is clocked by $name, so its port budgets have no reference" }
    result mean $name [format %.4f [mean_clock_arrival $name]]
  }
}
unset_disable_timing $bank_clocks

# Timing is brought up to date with the bank clocks joined before the SPEF is read again. Read
# again without it, the banks' SPEF left some bank nets with twice their wire capacitance
# (u_bank3/_14762_ at 8.09 fF, 4.05 fF in the file).
sta::worst_slack_cmd max

# The tile's SDC has no SRAM of its own, so the bank's 10% on SRAM arcs is set here.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

if {!$placed} {
  foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set by the SDC reaches a net's delay only after its SPEF is read again.
read_parasitics

# ANNOTATION
# An input that nothing reads is reported as an unannotated driver, and is passed over.
proc loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return -1 }
  set net [$pin net]
  if {$net eq "NULL"} { set net [sta::find_net $name] }
  if {$net eq "NULL"} { return 0 }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} { incr count [[$pins next] is_load] }
  $pins finish
  return $count
}

if {!$placed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open parasitics.rpt w]
  puts $file $annotation
  close $file
  if {[regexp -all {Found \d+} $annotation] != 2} { fail "cannot read report_parasitic_annotation" }
  set missing {}
  set unread 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[loads $name] == 0} {
      incr unread
    } else {
      lappend missing $name
    }
  }
  result annotation [llength $missing] $unread
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers without parasitics (parasitics.rpt): [lrange $missing 0 4]"
  }
}

# UNCLOCKED REGISTERS
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [string trim [sta::redirect_string_end]]
if {$unclocked ne ""} {
  set lines [split $unclocked \n]
  if {![regexp {There (?:is|are) (\d+) unclocked} [lindex $lines 0] -> count]} { fail "cannot read check_setup: [lindex $lines 0]" }
  fail "$count register clock pins have no clock: [lmap line [lrange $lines 1 5] { string trim $line }]"
}

# SLACK
set_cmd_units -time ns
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set word [dict get {max setup min hold} $side]
result slack $word [format %.4f [sta::time_sta_ui $worst]] [format %.4f [sta::time_sta_ui $total]]
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 4 > $word.rpt
report_tns -digits 4 >> $word.rpt
file delete ${word}_ports.rpt

# PORT PATHS
# A path end from find_timing_paths is freed by the next path search, so each is read at once.
set port_ends {}
foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
  foreach path_end [find_timing_paths -path_delay $side $direction $ports -group_path_count 1 -sort_by_slack] {
    lappend port_ends [list [sta::time_sta_ui [$path_end slack]] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
if {[llength $port_ends]} {
  lassign [lindex [lsort -real -index 0 $port_ends] 0] slack start end
  result ports [format %.4f $slack] $start $end
}
foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
  report_checks -path_delay $side $direction $ports -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 4 >> ${word}_ports.rpt
}

# BANK BOUNDARY
set boundary [get_pins -of_objects $banks -filter "direction != internal"]
set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 \
  -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach path_end $crossing {
  if {[incr rank] > 5} break
  result crossing $rank [format %.4f [sta::time_sta_ui [$path_end slack]]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}
report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 4 > ${word}_crossing.rpt

result done
