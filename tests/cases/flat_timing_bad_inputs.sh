#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
bank=${BANK_SIGNOFF:-build/signoff-bankflow-full}
tile=${TILE_SIGNOFF:-build/signoff-tileflow-full}
out=build/flatchecks/bad_inputs
status=0

# A bank netlist that has the ports and no cells
if python3 checks/flat_timing.py --bank "$bank" --tile "$tile" --out $out/stub --modes func --corners SS \
    --bank-netlist tests/cases/flat_timing_bank_stub.v; then
  echo "flat_timing_bad_inputs: the empty bank netlist passed"
  status=1
fi

# The bank's SPEF read twice under u_bank6 and never under u_bank7
if python3 checks/flat_timing.py --bank "$bank" --tile "$tile" --out $out/paths --modes func --corners SS \
    --bank-paths u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank6; then
  echo "flat_timing_bad_inputs: the SPEF under the wrong instance passed"
  status=1
fi

# A bank folder that does not exist
if python3 checks/flat_timing.py --bank build/flatchecks/no_such_run --tile "$tile" --out $out/missing; then
  echo "flat_timing_bad_inputs: a missing bank run passed"
  status=1
fi

[ $status -eq 0 ] && echo "flat_timing_bad_inputs: every bad input failed"
exit $status
