#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
BANKS = ["u_bank%d" % index for index in range(8)]
MODES = ["func", "shift"]
CHECKS = {"SS": "setup", "FF": "hold"}


def liberty(corner, tile):
    # Sign-off times the clock gates without the condition on their enabled fall arc. With the
    # PDK's own SEQ views clk stops at every clock gate in shift mode, and 5,908 of the top's 8,211
    # registers went unclocked, so the SEQ views are read from the tile's sign-off run.
    sequential = os.path.join(tile, "liberty", LIBRARY_DIR.lstrip("/"))
    files = []
    for vt in ["RVT", "LVT", "SLVT"]:
        for family, release in RELEASES.items():
            files.append("%s/asap7sc7p5t_%s_%s_%s_nldm_%s.lib.gz" % (LIBRARY_DIR, family, vt, corner, release))
        files.append(os.path.abspath("%s/asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (sequential, vt, corner)))
    # The SRAMs ship a typical view only, which every corner reads.
    files += ["%s/fakeram_256x64.lib" % LIBRARY_DIR, "%s/fakeram7_256x32.lib" % LIBRARY_DIR]
    return files


def session(arguments, mode, corner, files):
    folder = os.path.join(arguments.out, "%s_%s" % (mode, corner))
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": folder,
        "FLAT_ROOT": ROOT,
        "FLAT_SDC": os.path.join(ROOT, "flow/constraints/tile/%s.sdc" % mode),
        "FLAT_LIBERTY": " ".join(files["liberty_" + corner]),
        "FLAT_TILE_NETLIST": files["tile_netlist"],
        "FLAT_BANK_NETLIST": files["bank_netlist"],
        "FLAT_TILE_SPEF": files.get("tile_spef_" + corner, ""),
        "FLAT_BANK_SPEF": files.get("bank_spef_" + corner, ""),
        "FLAT_BANK_PATHS": " ".join(arguments.bank_paths),
    })
    command = ["sta", "-no_splash", "-no_init", "-exit", "-threads", "1", os.path.join(ROOT, "checks/flat_timing.tcl")]
    log = os.path.join(folder, "sta.log")
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return {"mode": mode, "corner": corner, "errors": ["timed out after %d s" % arguments.timeout]}
    except OSError as error:
        return {"mode": mode, "corner": corner, "errors": ["cannot run sta: %s" % error]}

    result = {"mode": mode, "corner": corner, "errors": [], "crossing": [], "log": log}
    with open(log) as stream:
        for line in stream:
            if not line.startswith("FLAT "):
                continue
            fields = line[5:].rstrip("\n").split("\t")
            if fields[0] == "error":
                result["errors"].append(fields[1])
            elif fields[0] == "slack":
                result["check"], result["worst"], result["total"] = fields[1], float(fields[2]), float(fields[3])
            elif fields[0] == "crossing":
                result["crossing"].append((float(fields[2]), fields[3], fields[4]))
            elif fields[0] == "ports":
                result["ports"] = (float(fields[1]), fields[2], fields[3])
            elif fields[0] == "reference":
                result.setdefault("references", []).append(fields[1].split(" at ", 1))
            elif fields[0] == "mean":
                result.setdefault("means", {})[fields[1]] = float(fields[2])
            elif fields[0] == "cells":
                result["cells"] = int(fields[1])
            elif fields[0] == "done":
                result["done"] = True
    if status != 0 and not result["errors"]:
        result["errors"].append("sta exited with %d (%s)" % (status, log))
    if not result["errors"] and (not result.get("done") or "worst" not in result):
        result["errors"].append("sta stopped before its slack report (%s)" % log)
    return result


def signoff_references(tile, mode, corner):
    path = os.path.join(tile, "timing", mode, corner, "effective.sdc")
    found = {}
    if os.path.isfile(path):
        pattern = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]")
        with open(path) as stream:
            for line in stream:
                match = pattern.search(line)
                if match:
                    found.setdefault(match.group(1), match.group(2))
    return path, found


def main():
    parser = argparse.ArgumentParser(description="Flat timing of sb_tile with the eight sb_bank netlists.")
    parser.add_argument("--bank", required=True, help="output folder of the bank's full signoff run")
    parser.add_argument("--tile", required=True, help="output folder of the tile's full signoff run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/flatchecks/flat_timing"))
    parser.add_argument("--placed", action="store_true",
                        help="placed netlists: no parasitics and ideal clocks")
    parser.add_argument("--bank-netlist", help="in place of BANK/layout/final.v")
    parser.add_argument("--tile-netlist", help="in place of TILE/layout/final.v")
    parser.add_argument("--bank-spef", help="in place of BANK/parasitics/CORNER.spef, for both corners")
    parser.add_argument("--tile-spef", help="in place of TILE/parasitics/CORNER.spef, for both corners")
    parser.add_argument("--bank-paths", nargs="+", default=BANKS,
                        help="instances under which the bank's SPEF is read")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=list(CHECKS), default=list(CHECKS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # INPUTS
    files = {
        "tile_netlist": arguments.tile_netlist or os.path.join(arguments.tile, "layout/final.v"),
        "bank_netlist": arguments.bank_netlist or os.path.join(arguments.bank, "layout/final.v"),
    }
    if not arguments.placed:
        for corner in CHECKS:
            spef = "parasitics/%s.spef" % corner
            files["tile_spef_" + corner] = arguments.tile_spef or os.path.join(arguments.tile, spef)
            files["bank_spef_" + corner] = arguments.bank_spef or os.path.join(arguments.bank, spef)
    for corner in CHECKS:
        files["liberty_" + corner] = liberty(corner, arguments.tile)
    missing = []
    for name, paths in files.items():
        for path in paths if isinstance(paths, list) else [paths]:
            if not os.path.isfile(path):
                missing.append(path)
    if missing:
        for path in missing:
            print("flat-timing: missing %s" % path)
        print("flat-timing: FAIL")
        return 1
    files = {name: os.path.abspath(path) if isinstance(path, str) else path for name, path in files.items()}

    # SESSIONS
    sessions = [(mode, corner) for corner in arguments.corners for mode in arguments.modes]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda pair: session(arguments, pair[0], pair[1], files), sessions))

    # REPORT
    for name in sorted(files):
        if not name.startswith("liberty"):
            print("%-14s %s" % (name, os.path.relpath(files[name], ROOT)))
    if len(sessions) < len(MODES) * len(CHECKS):
        print("note: only %s at %s" % (" and ".join(arguments.modes), " and ".join(arguments.corners)))
    if arguments.placed:
        print("note: placed netlists without parasitics, clocks ideal; figures are not sign-off timing")
    print("%-6s %-6s %-6s %10s %10s  %s" % ("mode", "corner", "check", "worst_ns", "tns_ns", "verdict"))
    failures = 0
    for result in results:
        if result["errors"]:
            failures += 1
            print("%-6s %-6s %-6s %10s %10s  FAIL %s" % (result["mode"], result["corner"], CHECKS[result["corner"]],
                                                        "-", "-", "; ".join(result["errors"])))
            continue
        verdict = "PASS" if result["worst"] >= 0 else "FAIL"
        failures += verdict == "FAIL"
        print("%-6s %-6s %-6s %10.4f %10.4f  %s" % (result["mode"], result["corner"], result["check"],
                                                   result["worst"], result["total"], verdict))
    for result in results:
        if result["errors"]:
            continue
        print()
        print("worst %s paths across a bank boundary, %s at %s (%d cells):" % (
            result["check"], result["mode"], result["corner"], result["cells"]))
        path, theirs = signoff_references(arguments.tile, result["mode"], result["corner"])
        for clock, pin in result.get("references", []):
            if clock not in theirs:
                note = "none found in %s" % os.path.relpath(path, ROOT)
            elif theirs[clock] == pin:
                note = "the same register"
            else:
                note = theirs[clock]
            mean = result.get("means", {}).get(clock)
            print("  %s port budgets count from %s%s; sign-off: %s" % (
                clock, pin, "" if mean is None else " (mean %.4f ns)" % mean, note))
        if "ports" in result:
            print("  worst path from or to a tile port: %.4f ns, %s -> %s" % result["ports"])
        for slack, start, end in result["crossing"]:
            print("  %9.4f  %s -> %s" % (slack, start, end))
        if not result["crossing"]:
            failures += 1
            print("  none found: FAIL")
    print()
    print("flat-timing: %s (reports in %s)" % ("PASS" if failures == 0 else "FAIL", arguments.out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
