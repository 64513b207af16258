#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
bank=${BANK_BUILD:-build/bank}
out=${HANDOFF_CASES:-build/handoff_cases}
cases=tests/cases
status=0

# Each bad input must fail for its own reason, not merely fail.
check() {
  name=$1
  reason=$2
  shift 2
  if "$@" > $out/$name.log 2>&1; then
    echo "handoff_bad_inputs: $name passed"
    status=1
  elif grep -m 1 -F "$reason" $out/$name.log; then
    :
  else
    echo "handoff_bad_inputs: $name failed, but not with '$reason' ($out/$name.log)"
    status=1
  fi
}

mkdir -p $out

# A mode SDC in which at_mean_arrival chooses no register
check no_tree "at_mean_arrival clk chose no register" env HANDOFF_MODES=handoff_no_tree HANDOFF_CORNERS=slow \
  flow/handoff/write_sdc.sh sb_bank $bank/6_final.odb $bank/6_final.spef $bank/6_final.v $cases $out/no_tree $out/logs ''

# A hand-off SDC whose reference register is not in the bank's netlist
check unknown_reference "pin 'u_no_such_register/CLK' not found" env HANDOFF_CORNER=slow HANDOFF_LIBS= HANDOFF_WORK=$out/liberty \
  HANDOFF_NETLIST=$bank/6_final.v HANDOFF_TOP=sb_bank HANDOFF_SPEF=$bank/6_final.spef \
  HANDOFF_SDC=$cases/handoff_unknown_reference.sdc sta -no_init -exit flow/handoff/readback.tcl

# A hand-off SDC whose reference is a register's data pin
check data_reference "reference in_valid\$_SDFF_PN0_/D is not one register clock pin" env HANDOFF_CORNER=slow HANDOFF_LIBS= \
  HANDOFF_WORK=$out/liberty HANDOFF_NETLIST=$bank/6_final.v HANDOFF_TOP=sb_bank HANDOFF_SPEF=$bank/6_final.spef \
  HANDOFF_SDC=$cases/handoff_data_reference.sdc sta -no_init -exit flow/handoff/readback.tcl

# Parasitics that do not exist
check missing_spef "no file $out/no_such.spef" env HANDOFF_MODES=func HANDOFF_CORNERS=slow \
  flow/handoff/write_sdc.sh sb_bank $bank/6_final.odb $out/no_such.spef $bank/6_final.v flow/constraints/bank \
  $out/missing_spef $out/logs ''

[ $status -eq 0 ] && echo "handoff_bad_inputs: every bad input failed"
exit $status
