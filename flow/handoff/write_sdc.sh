#!/bin/bash
set -euo pipefail

if [ $# -ne 8 ]; then
  echo "usage: write_sdc.sh CELL DATABASE SPEF NETLIST CONSTRAINTS OUT LOGS MACRO_VIEWS" >&2
  exit 1
fi
cell=$1
database=$2
spef=$3
netlist=$4
constraints=$5
out=$6
logs=$7
macro_views=$8
here=$(dirname "$(readlink -f "$0")")
python=${PYTHON_EXE:-python3}
modes=${HANDOFF_MODES:-func shift}
corners=${HANDOFF_CORNERS:-slow typical fast}
mkdir -p "$out" "$logs"

# Print the log's end and stop, so that make stops too.
fail() {
  tail -20 "$1" >&2
  echo "write_sdc: $2 (see $1)" >&2
  exit 1
}

for mode in $modes; do
  for corner in $corners; do
    name=${mode}_${corner}
    libs=${macro_views//%/$corner}
    export HANDOFF_CORNER=$corner HANDOFF_LIBS=$libs HANDOFF_SPEF=$spef HANDOFF_WORK=$logs/liberty_$corner

    # REFERENCE REGISTERS
    # A session of its own for each mode and corner, loaded as sign-off loads it.
    HANDOFF_DB=$database HANDOFF_SDC=$constraints/$mode.sdc HANDOFF_REFERENCES=$logs/$name.references \
      timeout 1800 openroad -no_init -no_splash -exit -threads "${NUM_CORES:-4}" "$here/reference.tcl" \
      > "$logs/${name}_reference.log" 2>&1 \
      || fail "$logs/${name}_reference.log" "$mode at $corner: the reference session failed or timed out"
    # A clock without a reference is reported by sdc.py below.
    grep "^handoff: " "$logs/${name}_reference.log" || true

    # RESOLVED SDC
    "$python" "$here/sdc.py" "$constraints/$mode.sdc" "$logs/$name.references" "$corner" "$database" \
      "$out/${cell}_${mode}_${corner}.sdc"

    # READ-BACK IN PLAIN STA
    HANDOFF_NETLIST=$netlist HANDOFF_TOP=$cell HANDOFF_SDC=$out/${cell}_${mode}_${corner}.sdc \
      timeout 900 sta -no_init -exit -threads "${NUM_CORES:-4}" "$here/readback.tcl" > "$logs/${name}_readback.log" 2>&1 \
      || fail "$logs/${name}_readback.log" "$out/${cell}_${mode}_${corner}.sdc does not stand alone, or the read timed out"
    grep -q "^handoff: .* reads in plain sta" "$logs/${name}_readback.log" \
      || fail "$logs/${name}_readback.log" "no read-back result for $mode at $corner"
    grep "^handoff: " "$logs/${name}_readback.log"
  done
done
