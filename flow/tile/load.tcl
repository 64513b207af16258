source $::env(PROJECT_ROOT)/flow/common/asap7.tcl

# BANK VIEWS
foreach corner $corners {
  read_liberty -corner $corner $::env(BANK_VIEWS)/sb_bank_$corner.lib
}
