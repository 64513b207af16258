#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)
COLUMNS = ["chain", "clock", "length", "scan_in", "scan_out", "first_flop", "last_flop"]
BANKS = 8
TIME_LIMIT = 7200


class CheckError(Exception):
    pass


# CHAIN REPORTS
def read_report(path, segments):
    columns = COLUMNS + (["segments"] if segments else [])
    if not path.is_file():
        raise CheckError(f"chain report {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path}: header is not {' '.join(columns)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) == len(columns) - 1 and segments:
            fields.append("")
        if len(fields) != len(columns) or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(columns, fields))
        chain = int(row["chain"])
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} is listed twice")
        row["length"] = int(row["length"])
        if row["length"] < 1:
            raise CheckError(f"{path}:{number}: chain {chain} has no flops")
        chains[chain] = row
    return chains


# Every scan port of the netlist needs its row, on the clock that the specification gives.
def check_chains(chains, report, clocks):
    for chain, clock in enumerate(clocks):
        if chain not in chains:
            raise CheckError(f"{report}: chain {chain} is missing")
        if chains[chain]["clock"] != clock:
            raise CheckError(f"{report}: chain {chain} is on {chains[chain]['clock']}, not {clock}")
        if chains[chain]["scan_in"] != f"scan_in[{chain}]" or chains[chain]["scan_out"] != f"scan_out[{chain}]":
            raise CheckError(f"{report}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    extra = sorted(set(chains) - set(range(len(clocks))))
    if extra:
        raise CheckError(f"{report}: chains {extra} have no scan port")


# The clk chains of the tile thread every bank chain once.
def check_segments(chains, report, bank_chains):
    seen = {}
    for chain, row in chains.items():
        for segment in filter(None, row["segments"].split(",")):
            if segment in seen:
                raise CheckError(f"{report}: {segment} is on chains {seen[segment]} and {chain}")
            seen[segment] = chain
            if row["clock"] != "clk":
                raise CheckError(f"{report}: chain {chain} on {row['clock']} threads bank chain {segment}")
    expected = {f"u_bank{bank}/scan_in[{chain}]" for bank in range(BANKS) for chain in range(bank_chains)}
    if set(seen) != expected:
        missing = sorted(expected - set(seen))
        unknown = sorted(set(seen) - expected)
        raise CheckError(f"{report}: bank chains missing {missing}, unknown {unknown}")


# NETLISTS
def scan_width(netlist, module):
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} is missing")
    text = netlist.read_text()
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
    if not body:
        raise CheckError(f"{netlist} has no module {module}")
    width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", body.group(0), re.M)
    if not width:
        raise CheckError(f"{netlist}: {module} has no scan_in bus")
    return int(width.group(1)) + 1


def without_timing(body):
    # Timing checks mean nothing without delays, and their helper gates take a third of the
    # run time. The delayed copies of the inputs that the checks drive become plain wires.
    declared = re.search(r"reg notifier;\n\s*wire (delayed_\w+(?:, delayed_\w+)*);", body)
    wires = [name.strip() for name in declared.group(1).split(",")] if declared else []
    assigns = "".join(f"\tassign {wire} = {wire[len('delayed_'):]};\n" for wire in wires)
    body, count = re.subn(r"\n\s*// Timing\n.*?endspecify\n", "\n" + assigns, body, flags=re.S)
    if wires and count != 1:
        raise CheckError(f"cannot read the timing section of {body.split()[1]}")
    return body


# The kit has Verilog for RVT only, so the L and SL cells get the RVT body under their own
# names. Flops get 10 ps on their output, so that the order of zero-delay events in a clock tree
# can never let a flop take its neighbour's new value at the same edge.
def kit_cells(netlists):
    used = set()
    for text in netlists:
        used.update(CELL.findall(text))
    modules = {}
    primitives = []
    for name in KIT_FILES:
        path = KIT / name
        if not path.is_file():
            raise CheckError(f"kit model {path} is missing")
        text = path.read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^`ifdef _udp_def_\w+\n.*?^endprimitive\n`endif", text, re.M | re.S):
            primitives.append(match.group(0))
    lines = ["`timescale 1ns/10ps", *primitives]
    missing = []
    for cell, vt in sorted(used):
        if cell not in modules:
            missing.append(f"{cell}_ASAP7_75t_{vt}")
            continue
        body = modules[cell].replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{vt}", 1)
        body = without_timing(body)
        if "altos_dff" in body:
            body, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", body, flags=re.M)
            if count != 1:
                raise CheckError(f"cannot find the output of {cell} in the kit model")
        lines += ["`celldefine", body, "`endcelldefine"]
    if missing:
        raise CheckError(f"no kit model for {', '.join(missing)}")
    return "\n".join(lines) + "\n"


# SIMULATION
def simulate(level, top, chains, netlists, out, hclk):
    out.mkdir(parents=True, exist_ok=True)
    table = out / "chains.txt"
    table.write_text("".join(f"{chain} {row['length']} {1 if row['clock'] == 'hclk' else 0}\n"
                             for chain, row in sorted(chains.items())))
    texts = [path.read_text() for path in netlists]
    cells = out / "cells.v"
    cells.write_text(kit_cells(texts))

    image = out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
               f"-DTOP={top}", f"-DCHAINS={len(chains)}"]
    if hclk:
        command.append("-DHCLK")
    command += [str(ROOT / "checks/scan_shift_tb.sv"), str(ROOT / "checks/sram_shell.v"), str(cells)]
    command += [str(path) for path in netlists]
    log = out / "scan_shift.log"
    start = time.monotonic()
    with log.open("w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            built = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckError(f"cannot run iverilog: {error}")
        if built.returncode != 0:
            raise CheckError(f"iverilog failed (exit {built.returncode}), see {log}")
        compiled = time.monotonic() - start
        try:
            run = subprocess.run(["vvp", "-n", str(image), f"+chains={table}"], stdout=stream,
                                 stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {TIME_LIMIT} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run vvp: {error}")
    elapsed = time.monotonic() - start
    text = log.read_text()
    if run.returncode != 0:
        raise CheckError(f"vvp failed (exit {run.returncode}), see {log}")

    results = {}
    for match in re.finditer(r"^CHAIN (\d+) (\w+) length (\d+) (pass|FAIL)(.*)$", text, re.M):
        results[int(match.group(1))] = (match.group(4), match.group(5).strip())
    verdict = re.search(r"^SCAN (PASS|FAIL) ", text, re.M)
    lines = []
    failed = 0
    for chain, row in sorted(chains.items()):
        result, detail = results.get(chain, ("FAIL", "no result from the simulation"))
        if result != "pass":
            failed += 1
        line = f"{level} chain {chain:2d}  {row['clock']:4s}  {row['length']:5d} flops  {result}"
        lines.append(f"{line}  {detail}" if detail else line)
    if not verdict:
        raise CheckError(f"the simulation did not finish, see {log}")
    if verdict.group(1) == "PASS" and failed:
        raise CheckError(f"simulation and chain results disagree, see {log}")
    lines.append(f"{level}: {len(chains) - failed} of {len(chains)} chains pass, "
                 f"{elapsed:.0f} s ({compiled:.0f} s to compile)")
    return failed == 0, lines


def first_existing(paths):
    for path in paths:
        if path.is_file():
            return path
    raise CheckError(f"no netlist among {', '.join(str(path) for path in paths)}")


def main():
    build = ROOT / "build"
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched bank and tile netlists.")
    parser.add_argument("--level", choices=["bank", "tile", "both"], default="both")
    parser.add_argument("--bank-netlist", type=Path, default=build / "bank/views/sb_bank.v")
    parser.add_argument("--bank-report", type=Path, default=build / "bank/reports/scan_chains.tsv")
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--tile-report", type=Path, default=build / "tile/reports/scan_chains.tsv")
    parser.add_argument("--out", type=Path, default=build / "scansim")
    args = parser.parse_args()

    # A level that cannot be set up fails, and the other one still runs.
    jobs = []
    passed = True
    bank_chains = None
    try:
        bank_chains = scan_width(args.bank_netlist, "sb_bank")
        if args.level in ("bank", "both"):
            chains = read_report(args.bank_report, segments=False)
            check_chains(chains, args.bank_report, ["clk"] * bank_chains)
            jobs.append(("bank", "sb_bank", chains, [args.bank_netlist], args.out / "bank", False))
    except CheckError as error:
        print(f"bank: FAIL: {error}")
        passed = False

    if args.level in ("tile", "both"):
        try:
            if bank_chains is None:
                raise CheckError("no usable bank netlist to place in the tile")
            netlist = args.tile_netlist or first_existing([build / "tile/views/sb_tile.v",
                                                           build / "tile/6_final.v"])
            tile_chains = scan_width(netlist, "sb_tile")
            chains = read_report(args.tile_report, segments=True)
            check_chains(chains, args.tile_report, ["clk"] * (tile_chains - 1) + ["hclk"])
            check_segments(chains, args.tile_report, bank_chains)
            jobs.append(("tile", "sb_tile", chains, [netlist, args.bank_netlist], args.out / "tile", True))
        except CheckError as error:
            print(f"tile: FAIL: {error}")
            passed = False

    # Each level is one Icarus process, so both levels take two threads.
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = [pool.submit(simulate, *job) for job in jobs]
        for job, run in zip(jobs, runs):
            try:
                level_passed, lines = run.result()
                print("\n".join(lines))
                passed &= level_passed
            except CheckError as error:
                print(f"{job[0]}: FAIL: {error}")
                passed = False
    print(f"scan-sim: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
