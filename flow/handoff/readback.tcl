set sdc $::env(HANDOFF_SDC)
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc {*}$::env(HANDOFF_LIBS)] {
  if {![file isfile $file]} {
    puts "handoff: no file $file"
    exit 1
  }
}

# LIBERTY, NETLIST, PARASITICS
suppress_msg 1212
source [file dirname [info script]]/liberty.tcl
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# HAND-OFF SDC
# Any warning while the SDC is read fails it, as does a Tcl error, because an object that matches
# nothing drops its constraint with a warning only.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} {
  puts "handoff: $sdc does not read in plain sta: $message"
  exit 1
}
if {[regexp -line {^(Warning|Error)} $report]} {
  puts "handoff: plain sta warned while reading $sdc"
  exit 1
}

# REFERENCE REGISTERS
# A reference pin that its clock's rising edge does not reach voids every port delay counted from
# it, and OpenSTA says nothing, so each one must show a rising arrival. Asking for an arrival
# before the first timing update crashes OpenSTA, so the worst slack is reported first.
report_worst_slack -max
set stream [open $sdc]
set references [regexp -all -inline {get_pins \{[^\}]*\}} [read $stream]]
close $stream
if {![llength $references]} {
  puts "handoff: $sdc names no reference pin"
  exit 1
}
foreach reference $references {
  set name [lindex $reference 1]
  set pins [get_pins $name]
  if {[llength $pins] != 1 || ![get_property $pins is_register_clock]} {
    puts "handoff: reference $name is not one register clock pin of $::env(HANDOFF_NETLIST)"
    exit 1
  }
  set arrival [get_property $pins arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) == Inf} {
    puts "handoff: reference $name sees no rising clock edge"
    exit 1
  }
  puts [format "handoff: reference %s, rising clock arrival %.1f ps" $name $arrival]
}
puts "handoff: $sdc reads in plain sta with [llength $references] reference pins"
