#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BUILD = ROOT / "build/gatetests/bad_return"


def main():
    parser = argparse.ArgumentParser(description="make gate-tests on a tile netlist with one return bit tied low.")
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / "build/tile/6_final.v")
    parser.add_argument("--bank-netlist", type=Path, default=ROOT / "build/bank/views/sb_bank.v")
    parser.add_argument("--bit", type=int, default=5)
    # The stream run reads the port within its first thousand cycles, where march never uses the link.
    parser.add_argument("--tests", nargs="+", default=["stream"])
    args = parser.parse_args()
    text = args.tile_netlist.read_text()

    # The cell that drives the port gets a constant on its input, so that ret_data[bit] stays low.
    port = re.escape(f"ret_data[{args.bit}]")
    driver = re.search(rf"^\s*(\w+)\s+(\\?\S+)\s*\(\.A\(([^()]*)\),\s*\.Y\({port}\)\);", text, re.M)
    if not driver:
        sys.exit(f"no single-input cell drives ret_data[{args.bit}] in {args.tile_netlist}")
    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / "sb_tile.v"
    netlist.write_text(text[:driver.start(3)] + "1'b0" + text[driver.end(3):])
    print(f"{driver.group(1)} {driver.group(2)} drives ret_data[{args.bit}], its input {driver.group(3)} now 1'b0")

    check = ["python3", str(ROOT / "checks/gate_tests.py"), "--tile-netlist", str(netlist),
             "--bank-netlist", str(args.bank_netlist), "--out", str(BUILD), "--tests", *args.tests]
    result = subprocess.run(check, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")

    # The check must fail on the bench's own return check, not on the build.
    if result.returncode == 0:
        print("gate_tests_bad_return: the check passed on the bad netlist")
        return 1
    if not re.search(r"^\w+\s+FAIL .*BENCH FAIL", result.stdout, re.M):
        print("gate_tests_bad_return: the check failed, but no bench run failed")
        return 1
    print("gate_tests_bad_return: the check failed on the bad netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
