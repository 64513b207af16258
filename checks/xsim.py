#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
MACROS = ["fakeram_256x64", "fakeram7_256x32"]
OUTPUTS = ["req_credit", "ret_valid", "ret_data", "ret_ecc", "diag_window", "diag_done", "diag_fail",
           "scan_out", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"]
TIME_LIMIT = 600


class CheckError(Exception):
    pass


def run(command, log, **options):
    with log.open("a") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options).returncode
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")


# SOURCES
def rtl_files(out, patch, log):
    design = json.loads((ROOT / "design.json").read_text())
    files = [Path(name) for name in design["files"]]
    for name in files:
        if not (ROOT / name).is_file():
            raise CheckError(f"{name} is missing")
    if not patch:
        return [ROOT / name for name in files]

    # The patched RTL is a copy, so that the checkout stays as it is.
    if not patch.is_file():
        raise CheckError(f"patch {patch} is missing")
    copy = out / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    if run(["patch", "-p1", "--batch", "--forward", "-d", copy, "-i", patch.resolve()], log) != 0:
        raise CheckError(f"{patch} does not apply, see {log}")
    return [copy / name for name in files]


def macro_models(out):
    # Icarus rejects the specify block of the kit's fakeram models, which holds only zero
    # delays and timing checks, so a run-time copy goes without it. Their contents start X.
    models = []
    for macro in MACROS:
        source = PLATFORM / "verilog" / f"{macro}.v"
        if not source.is_file():
            raise CheckError(f"kit model {source} is missing")
        text, count = re.subn(r"\n\s*specify\n.*?endspecify\n", "\n", source.read_text(), flags=re.S)
        if count != 1:
            raise CheckError(f"cannot find the specify block of {source}")
        models.append(out / f"{macro}.v")
        models[-1].write_text(text)
    cells = PLATFORM / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not cells.is_file():
        raise CheckError(f"kit model {cells} is missing")
    return models + [cells]


# SIMULATION
def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of sb_tile after both resets.")
    parser.add_argument("--patch", type=Path, help="apply this patch to a copy of the RTL first")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scansim/xsim")
    args = parser.parse_args()

    out = args.out / ("patched_run" if args.patch else "rtl")
    out.mkdir(parents=True, exist_ok=True)
    log = out / "xsim.log"
    log.write_text("")
    image = out / "xsim.vvp"
    start = time.monotonic()
    try:
        sources = rtl_files(out, args.patch, log) + macro_models(out)
        command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", ROOT / "checks/reset_x_tb.sv", *sources]
        if run(command, log) != 0:
            raise CheckError(f"iverilog failed, see {log}")
        try:
            if run(["vvp", "-n", image], log, timeout=TIME_LIMIT) != 0:
                raise CheckError(f"vvp failed, see {log}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {TIME_LIMIT} s, see {log}")
    except CheckError as error:
        print(f"xsim: FAIL: {error}")
        return 1

    text = log.read_text()
    results = {match.group(1): match.group(2)
               for match in re.finditer(r"^OUTPUT (\w+) (.*)$", text, re.M)}
    failed = 0
    for name in OUTPUTS:
        result = results.get(name, "no result from the simulation FAIL")
        if not result.endswith(" pass"):
            failed += 1
        print(f"{name:14s} {result}")
    reads = re.search(r"^READS .*$", text, re.M)
    verdict = re.search(r"^XSIM (PASS|FAIL) ", text, re.M)
    if reads:
        print(reads.group(0).lower().replace("reads", "ahb reads:", 1))
    if not verdict:
        print(f"xsim: FAIL: the simulation did not finish, see {log}")
        return 1
    if verdict.group(1) == "PASS" and failed:
        print(f"xsim: FAIL: simulation and output results disagree, see {log}")
        return 1
    print(f"xsim: {'FAIL' if failed else 'PASS'}, {len(OUTPUTS) - failed} of {len(OUTPUTS)} outputs known, "
          f"{time.monotonic() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
