#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
grid=${TILE_IR_GRID:-build/tile_ir}
out=build/tile_ir_bad
status=0

# The routed tile fails on its figures as well, so each bad input must fail for its own reason.
check() {
  name=$1
  reason=$2
  shift 2
  if python3 checks/tile_ir.py --out $out/$name "$@" > $out/$name.log 2>&1; then
    echo "tile_ir_bad_inputs: $name passed"
    status=1
  elif grep "^tile-ir: .*$reason" $out/$name.log; then
    :
  else
    echo "tile_ir_bad_inputs: $name failed, but not with '$reason' ($out/$name.log)"
    status=1
  fi
}

# A copy of the VDD grid without some of u_bank3's M7-to-M6 vias (x 395.712 to 515.712 um,
# y 0 to 100 um); the first argument picks the stripes by their y in database units.
without_vias() {
  folder=$out/$1
  mkdir -p $folder
  awk -v stripes="$2" '
    function bank3(node, part) {
      split(node, part, "_")
      return part[2] == "M6" && part[3] >= 395712 && part[3] <= 515712 && part[4] <= 100000 \
        && (stripes == "all" || part[4] == stripes)
    }
    /^R/ && (($2 ~ /^Node_M6_/ && $3 ~ /^Node_M7_/ && bank3($2)) || ($3 ~ /^Node_M6_/ && $2 ~ /^Node_M7_/ && bank3($3))) { next }
    { print }' $grid/VDD.sp > $folder/VDD.sp
  for file in VDD.log VSS.sp VSS.log; do ln -sf "$(pwd)/$grid/$file" $folder/$file; done
}

mkdir -p $out
check bank_without_ir "gives ir drops for no rail" --grid $grid --bank-report tests/cases/tile_ir_bank_without_ir.json

without_vias no_vias all
check no_vias "no M7-to-M6 via lands on u_bank3" --grid $out/no_vias

# The lowest VDD stripe of u_bank3 left with no via to the top's grid
without_vias floating 1167
check floating "grid nodes reach no source" --grid $out/floating

[ $status -eq 0 ] && echo "tile_ir_bad_inputs: every bad input failed"
exit $status
