#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
bank=${BANK_SIGNOFF:-build/signoff-bankflow-full}
tile=${TILE_SIGNOFF:-build/signoff-tileflow-full}
status=0

# Each bad report must fail its own target line, whatever the other lines say.
check() {
  target=$1
  shift
  line=$(openroad -python -no_splash -exit checks/targets.py --bank "$bank" --tile "$tile" "$@" 2>&1 | grep "^$target ")
  echo "$line"
  case "$line" in
    *missing:*) echo "targets_bad_inputs: $target could not be judged with $*"; status=1 ;;
    *" FAIL "*) ;;
    *) echo "targets_bad_inputs: $target passed with $*"; status=1 ;;
  esac
}

check "bank utilization" --bank-report tests/cases/targets_bank_utilization_over.json
check "static IR drop, bank + tile" --bank-report tests/cases/targets_ir_over.json "$@"

[ $status -eq 0 ] && echo "targets_bad_inputs: every bad input failed"
exit $status
