#!/usr/bin/env python3

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BUILD = ROOT / "build/scansim/broken"


def main():
    source = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build/bank/views/sb_bank.v"
    report = Path(sys.argv[2]) if len(sys.argv) > 2 else ROOT / "build/bank/reports/scan_chains.tsv"
    text = source.read_text()

    # The middle scan flop takes its own QN on SI, as before stitching, so its chain must fail.
    flops = list(re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if not flops:
        sys.exit(f"no scan flop in {source}")
    flop = flops[len(flops) // 2]
    pins = flop.group(2)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    if not output or not re.search(r"\.SI\([^()]*\)", pins):
        sys.exit(f"cannot read the pins of {flop.group(1)}")
    broken = re.sub(r"\.SI\([^()]*\)", f".SI({output.group(1)})", pins)

    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / "sb_bank.v"
    netlist.write_text(text[:flop.start(2)] + broken + text[flop.end(2):])
    print(f"SI of {flop.group(1)} now takes its own QN ({output.group(1).strip()})")

    check = ["python3", str(ROOT / "checks/scan_sim.py"), "--level", "bank", "--bank-netlist", str(netlist),
             "--bank-report", str(report), "--out", str(BUILD)]
    return subprocess.run(check).returncode


if __name__ == "__main__":
    sys.exit(main())
