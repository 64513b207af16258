set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# CORNERS
# The kit's Liberty puts timing groups on some output pins, which every read reports.
suppress_message STA 1212
# ASAP7_CORNERS narrows or widens the set, for a view written with one corner loaded.
set corners {slow fast}
if {[info exists ::env(ASAP7_CORNERS)]} { set corners $::env(ASAP7_CORNERS) }
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${release}.lib.gz
    }
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # The SRAMs ship a typical view only, so every corner reads it and the SDC derates it.
  foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}

# PARASITICS
source $platform_dir/setRC.tcl
# The stock clock wire estimate (51 ohm/um) is far above the M5 that the tree is routed on.
set_wire_rc -clock -layer M5
