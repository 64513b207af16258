set corner $::env(HANDOFF_CORNER)
foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC} {
  if {![file isfile $::env($name)]} {
    utl::error FLW 1 "handoff: no file $::env($name) ($name)"
  }
}

# LIBERTY OF ONE CORNER
# Sign-off times one corner a session, and at_mean_arrival picks its register at that corner alone.
suppress_message STA 1212
source [file dirname [info script]]/liberty.tcl

# FINAL DATABASE
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# MODE
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# REFERENCES
# One line per clock that at_mean_arrival answered with a register: clock, pin, mean arrival (ps).
set stream [open $::env(HANDOFF_REFERENCES) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin [string range $key [string length $clock,] end]
  set mean [mean_clock_arrival $clock]
  puts $stream [format "%s\t%s\t%.1f" $clock $pin $mean]
  puts [format "handoff: %s reference %s, mean arrival %.1f ps at %s" $clock $pin $mean $corner]
}
close $stream
