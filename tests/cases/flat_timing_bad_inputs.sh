#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
bank=${BANK_SIGNOFF:-build/signoff/bank}
tile=${TILE_SIGNOFF:-build/signoff/tile}
out=build/flatchecks/bad_inputs
status=0

# Each bad input must fail for its own reason, not merely fail.
check() {
  name=$1
  reason=$2
  shift 2
  if python3 checks/flat_timing.py --out $out/$name "$@" > $out/$name.log 2>&1; then
    echo "flat_timing_bad_inputs: $name passed"
    status=1
  elif grep -m 1 "$reason" $out/$name.log; then
    :
  else
    echo "flat_timing_bad_inputs: $name failed, but not with '$reason' ($out/$name.log)"
    status=1
  fi
}

mkdir -p $out

# A bank netlist that has the ports and no cells
check stub "holds no cells" --bank "$bank" --tile "$tile" --modes func --corners SS \
  --bank-netlist tests/cases/flat_timing_bank_stub.v

# The bank's SPEF read twice under u_bank6 and never under u_bank7
check paths "loaded drivers without parasitics" --bank "$bank" --tile "$tile" --modes func --corners SS \
  --bank-paths u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank6

# A bank folder that does not exist
check missing "missing build/flatchecks/no_such_run" --bank build/flatchecks/no_such_run --tile "$tile"

# The tile's netlist with every register of the top taken out, so that only bank registers
# carry the clock and the port budgets have no reference at the top
awk '
  skip == 0 && $1 ~ /^(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$/ { skip = 1 }
  skip == 1 { if ($0 ~ /\);$/) skip = 0; next }
  { print }' "$tile/layout/final.v" > $out/tile_without_registers.v
check no_reference "no register of the top is clocked by" --bank "$bank" --tile "$tile" --modes func --corners SS \
  --tile-netlist $out/tile_without_registers.v

[ $status -eq 0 ] && echo "flat_timing_bad_inputs: every bad input failed"
exit $status
