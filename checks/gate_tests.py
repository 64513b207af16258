#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_sim import CheckError, kit_cells

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
TESTS = ["march", "func", "stream"]
BANKS = 8
SRAMS = {"fakeram_256x64": 4, "fakeram7_256x32": 1}
BUILD_LIMIT = 4 * 3600
RUN_LIMIT = 4 * 3600

# The bench's clk edges and end time, for the record
COUNTER = """\
module gate_tests_counter (input logic clk);
  longint unsigned edges = 0;
  always @(posedge clk) edges <= edges + 1;
  final $display("CYCLES %0d at %0t", edges, $time);
endmodule

bind sb_tile_tb gate_tests_counter u_gate_tests_counter (.clk(clk));
"""

# Lines that the bench and Verilator's runtime print
KNOWN = [r"note: .*", r"FIGURE \w+ \S+", r"BENCH (PASS|FAIL.*)", r"CYCLES \d+ at \d+",
         r"- \S+:\d+: Verilog \$finish", r"- S i m u l a t i o n   R e p o r t: .*",
         r"- Verilator: \$finish at .*", r"- Verilator: cpu .*"]


def write_if_changed(path, text):
    # Unchanged inputs keep their dates, so that Verilator can skip an identical build.
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)
    return path


# NETLISTS
def module_body(text, module, path):
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path} has no module {module}")
    return body.group(0)


def instances(body, cell):
    return re.findall(rf"^\s*{cell}\s+(\\?\S+)\s*\(", body, re.M)


def check_netlists(tile, bank):
    texts = []
    for path in (tile, bank):
        if not path.is_file():
            raise CheckError(f"netlist {path} is missing")
        texts.append(path.read_text())
    tile_body = module_body(texts[0], "sb_tile", tile)
    bank_body = module_body(texts[1], "sb_bank", bank)
    if re.search(r"^module sb_bank\b", texts[0], re.M):
        raise CheckError(f"{tile} defines sb_bank itself")

    places = instances(tile_body, "sb_bank")
    if sorted(places) != [f"u_bank{number}" for number in range(BANKS)]:
        raise CheckError(f"{tile} places sb_bank as {', '.join(places) or 'nothing'}, not u_bank0 to u_bank{BANKS - 1}")
    for macro, count in SRAMS.items():
        if re.search(rf"^module {macro}\b", texts[0] + texts[1], re.M):
            raise CheckError(f"a netlist defines {macro}")
        found = len(instances(bank_body, macro))
        if found != count:
            raise CheckError(f"{bank} holds {found} {macro}, not {count}")
    return texts


# The kit's fakeram ORs each write into the old word, which no SRAM does, so the run-time
# copy writes the word. The specify block holds zero delays and checks only.
def sram_models(out):
    models = []
    for macro in SRAMS:
        source = PLATFORM / "verilog" / f"{macro}.v"
        if not source.is_file():
            raise CheckError(f"kit model {source} is missing")
        text = source.read_text()
        text, writes = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
        text, blocks = re.subn(r"\n\s*specify\n.*?endspecify\n", "\n", text, flags=re.S)
        if writes != 1 or blocks != 1:
            raise CheckError(f"cannot find the write and the specify block of {source}")
        models.append(write_if_changed(out / f"{macro}.v", text))
    return models


# BUILD
def build(tile, bank, texts, out, jobs):
    out.mkdir(parents=True, exist_ok=True)
    cells = write_if_changed(out / "cells.v", kit_cells(texts))
    counter = write_if_changed(out / "counter.sv", COUNTER)
    sources = [ROOT / "tb/sb_tile_tb.sv", counter, cells, *sram_models(out), tile.resolve(), bank.resolve()]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"{source} is missing")

    # The model is about 530 MB of C++. In 40 groups at -O0 no compiler takes much over 1 GB,
    # where two groups at -Os had passed 8 and 10 GB after half an hour.
    log = out / "build.log"
    objects = out / "obj"
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", str(jobs), "--output-groups", "40",
                "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                "--top-module", "sb_tile_tb", "-Mdir", str(objects), *map(str, sources)]
    compile = ["make", "-C", str(objects), "-f", "Vsb_tile_tb.mk", "-j", str(jobs), "OPT_FAST=-O0", "Vsb_tile_tb"]
    start = time.monotonic()
    with log.open("w") as stream:
        for command in (verilate, compile):
            stream.write(" ".join(command) + "\n")
            stream.flush()
            left = BUILD_LIMIT - (time.monotonic() - start)
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, timeout=left)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the build ran past {BUILD_LIMIT} s, see {log}")
            except OSError as error:
                raise CheckError(f"cannot run {command[0]}: {error}")
            if result.returncode != 0:
                raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}")
    binary = objects / "Vsb_tile_tb"
    if not binary.is_file():
        raise CheckError(f"no {binary} after the build, see {log}")
    return binary, time.monotonic() - start


# RUNS
def run_test(binary, test, period, seed, out):
    log = out / f"{test}.log"
    command = [str(binary), f"+test={test}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
               f"+period_ns={period:g}"]
    start = time.monotonic()
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, timeout=RUN_LIMIT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    elapsed = time.monotonic() - start
    lines = log.read_text().splitlines()

    problems = []
    if code is None:
        problems.append(f"ran past {RUN_LIMIT} s")
    elif code != 0:
        problems.append(f"exit {code}")
    unknown = [line for line in lines if not any(re.fullmatch(pattern, line) for pattern in KNOWN)]
    if unknown:
        problems.append(f"{len(unknown)} unparsed lines, first '{unknown[0]}'")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    problems += failures[:2]
    verdicts = [line for line in lines if re.fullmatch(r"BENCH (PASS|FAIL.*)", line)]
    if not verdicts:
        problems.append("no BENCH line")
    elif verdicts[-1] != "BENCH PASS" or failures:
        problems.append("the bench did not pass")

    cycles = re.search(r"^CYCLES (\d+) at (\d+)$", "\n".join(lines), re.M)
    figures = re.findall(r"^FIGURE (\w+) (\S+)$", "\n".join(lines), re.M)
    detail = f"{int(cycles.group(1)):7d} cycles" if cycles else "  cycles unknown"
    detail += f"  {elapsed:6.0f} s"
    detail += "".join(f"  {name} {value}" for name, value in figures if not name.endswith("_ns"))
    verdict = "FAIL" if problems else "pass"
    line = f"{test:8s} {verdict}  {detail}"
    if problems:
        line += f"  ({'; '.join(problems)}, see {log})"
    return not problems, line


def main():
    build_dir = ROOT / "build"
    parser = argparse.ArgumentParser(description="The bench's array, functional and stream runs on the final netlists.")
    parser.add_argument("--tile-netlist", type=Path, default=build_dir / "tile/6_final.v")
    parser.add_argument("--bank-netlist", type=Path, default=build_dir / "bank/views/sb_bank.v")
    parser.add_argument("--out", type=Path, default=build_dir / "gatetests/A")
    parser.add_argument("--tests", nargs="+", choices=TESTS, default=TESTS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1, help="Verilator's seed for the random start")
    args = parser.parse_args()
    args.out = args.out.absolute()

    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    print(f"tile {args.tile_netlist}, bank {args.bank_netlist} in all {BANKS} places")
    try:
        texts = check_netlists(args.tile_netlist, args.bank_netlist)
        binary, seconds = build(args.tile_netlist, args.bank_netlist, texts, args.out, args.jobs)
    except CheckError as error:
        print(f"gate-tests: FAIL: {error}")
        return 1
    print(f"build {seconds:.0f} s")

    passed = 0
    for test in args.tests:
        result, line = run_test(binary, test, period, args.seed, args.out)
        passed += result
        print(line, flush=True)
    verdict = "PASS" if passed == len(args.tests) else "FAIL"
    print(f"gate-tests: {verdict}, {passed} of {len(args.tests)} tests pass")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
