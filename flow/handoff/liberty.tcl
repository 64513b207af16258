set process [dict get {slow SS typical TT fast FF} $::env(HANDOFF_CORNER)]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $::env(HANDOFF_WORK)

# CELLS
# The kit's clock gates pass no rising edge in OpenSTA while ENA or SE is held at 1, which leaves
# their registers unclocked in shift mode. Sign-off reads the SEQ libraries without the condition
# on that falling arc, so they are read here from copies in HANDOFF_WORK made the same way.
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${release}.lib.gz
  }
  set name asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  set stream [open $library_dir/$name]
  set text [read $stream]
  close $stream
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "handoff: no clock gate arc to mend in $name"
  }
  set stream [open $::env(HANDOFF_WORK)/$name w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $::env(HANDOFF_WORK)/$name
}

# MACROS
# The SRAMs have a typical view only, which every corner reads.
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}
foreach view $::env(HANDOFF_LIBS) {
  read_liberty $view
}
