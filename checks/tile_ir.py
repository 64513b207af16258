#!/usr/bin/env python3
import argparse
import json
import os
import re
import resource
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAILS = ["VDD", "VSS"]
SUPPLY_V = 0.7            # TT, the corner of both levels' power figures
IR_DROP_PCT = 3.0         # each rail, bank and top together
RESIDUAL_V = 1e-6         # largest voltage by which a solution may miss balance at a node
AGREEMENT = 0.01          # standard cells alone, against PSM's own solution of the same grid
NODE = re.compile(r"(Node|ITermNode|BPinNode)_(M\d)_(-?\d+)_(-?\d+)$")


class CheckError(Exception):
    pass


def read_reports(bank_path, tile_path):
    """Bank power (W) and drops (%) from the bank's sign-off report, and the power of the tile's own cells (W)."""
    checks = []
    for path in (bank_path, tile_path):
        try:
            with open(path) as stream:
                checks.append(json.load(stream)["checks"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError("cannot read the checks of %s: %s" % (path, error))

    def figure(level, name, path):
        try:
            return float(checks[level]["power"]["figures"][name]["value"]) / 1000.0
        except (KeyError, TypeError, ValueError):
            raise CheckError("%s has no power/%s figure" % (path, name))

    drops = {}
    for item in checks[0].get("ir", {}).get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    if sorted(drops) != RAILS:
        raise CheckError("%s gives ir drops for %s" % (bank_path, sorted(drops) or "no rail"))
    bank_power = figure(0, "power_mw", bank_path)
    cell_power = figure(1, "power_mw", tile_path) - figure(1, "macro_power_mw", tile_path)
    if not bank_power > 0 or not cell_power > 0:
        raise CheckError("bank power %s W, power of the tile's own cells %s W" % (bank_power, cell_power))
    return bank_power, drops, cell_power


def write_sources(farms, out):
    try:
        with open(farms, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise CheckError("cannot read the farm points in %s: %s" % (farms, error))
    # Each point is a square as wide as an M9 strap, so it meets the strap under it.
    files = {}
    for rail, volts in zip(RAILS, [SUPPLY_V, 0.0]):
        points = sources.get(rail, [])
        if not points or any(point[0] != "M9" for point in points):
            raise CheckError("%s gives no M9 points for %s" % (farms, rail))
        files[rail] = os.path.join(out, rail + ".vsrc")
        with open(files[rail], "w") as stream:
            stream.writelines("%.3f,%.3f,1.6,%.3f\n" % (x, y, volts) for _, x, y in points)
    return files


def write_grid(arguments, rail, sources):
    environment = dict(os.environ)
    environment.update({
        "PROJECT_ROOT": ROOT,
        "FLOW_HOME": environment.get("FLOW_HOME", "/opt/orfs/flow"),
        "ASAP7_CORNERS": "typical",
        "BANK_VIEWS": os.path.abspath(arguments.bank_views),
        "TILE_IR_ODB": os.path.abspath(arguments.odb),
        "TILE_IR_SPEF": os.path.abspath(arguments.spef),
        "TILE_IR_NET": rail,
        "TILE_IR_VOLTS": str(SUPPLY_V),
        "TILE_IR_SOURCES": sources,
        "TILE_IR_SPICE": os.path.join(arguments.out, rail + ".sp"),
    })
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(ROOT, "checks/tile_ir.tcl")]
    log = os.path.join(arguments.out, rail + ".log")
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return "openroad timed out after %d s (%s)" % (arguments.timeout, log)
    except OSError as error:
        return "cannot run openroad: %s" % error
    with open(log) as stream:
        if status != 0 or "IR done %s\n" % rail not in stream.read():
            return "openroad stopped with %d before writing the %s grid (%s)" % (status, rail, log)
    return None


def read_log(path):
    dbu, banks, worst = None, {}, None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if line.startswith("IR dbu "):
                dbu = float(fields[2])
            elif line.startswith("IR bank "):
                banks[fields[2]] = [float(value) for value in fields[3:7]]
            elif line.startswith("Worstcase IR drop:"):
                worst = abs(float(fields[-2]))
    if dbu is None or len(banks) != 8 or worst is None:
        raise CheckError("%s lacks the database units, the eight bank footprints or PSM's result" % path)
    return dbu, banks, worst


def read_spice(path):
    index, names = {}, []

    def node(name):
        if name not in index:
            index[name] = len(names)
            names.append(name)
        return index[name]

    resistors, loads, sources, owners = [], {}, [], {}
    owner = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if line.startswith("* Sink for "):
                owner = fields[3]
            elif not fields or line.startswith("*") or fields[0] in (".OPTION", ".OP", ".SAVE", ".END"):
                continue
            elif fields[0][0] == "R" and len(fields) == 4 and fields[3].startswith("R="):
                resistors.append((node(fields[1]), node(fields[2]), float(fields[3][2:])))
            elif fields[0][0] == "I" and len(fields) == 5 and fields[2:4] == ["0", "DC"]:
                sink = node(fields[1])
                loads[sink] = loads.get(sink, 0.0) + float(fields[4])
                owners[sink] = owner
            elif fields[0][0] == "V" and len(fields) == 5 and fields[2:4] == ["0", "DC"]:
                sources.append(node(fields[1]))
            else:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if not resistors or not loads or not sources:
        raise CheckError("%s holds %d resistors, %d sinks and %d sources" % (
            path, len(resistors), len(loads), len(sources)))
    kinds, layers, x, y = [], [], np.empty(len(names)), np.empty(len(names))
    for number, name in enumerate(names):
        found = NODE.match(name)
        if not found:
            raise CheckError("%s: node name %s is not KIND_LAYER_X_Y" % (path, name))
        kinds.append(found.group(1))
        layers.append(found.group(2))
        x[number], y[number] = int(found.group(3)), int(found.group(4))
    nodes = {"name": names, "kind": np.array(kinds), "layer": np.array(layers), "x": x, "y": y}
    return nodes, np.array(resistors), loads, sources, owners


def solve(out, rail, size, first, second, ohms, fixed, cells, banks, timeout):
    """Drops (V) for the cell loads alone and for the bank loads alone."""
    deck = os.path.join(out, rail + "_drop.sp")
    raw = os.path.join(out, rail + "_drop.raw")
    log = os.path.join(out, rail + "_drop.log")
    # Every supply point is held at 0 V and every load draws its current out of the grid, so
    # each node's voltage is its drop with the sign turned. The sweep of vbanks gives the cells
    # alone at 0 and the cells with the banks at 1.
    with open(deck, "w") as stream:
        stream.write("* %s grid of sb_tile\n.options klu\nvcells cells 0 dc 1\nvbanks banks 0 dc 0\n" % rail)
        # Values keep every digit, because the balance check below uses the unrounded ones. On
        # the dense M8 and M9 mesh, seven digits left 2.9e-7 A unbalanced at a VSS node.
        stream.writelines("r%d n%d n%d %.15e\n" % row for row in zip(range(len(ohms)), first, second, ohms))
        stream.writelines("v%d n%d 0 dc 0\n" % (number, number) for number in np.flatnonzero(fixed))
        stream.writelines("gc%d n%d 0 cells 0 %.15e\n" % (number, number, cells[number])
                          for number in np.flatnonzero(cells))
        stream.writelines("gb%d n%d 0 banks 0 %.15e\n" % (number, number, banks[number])
                          for number in np.flatnonzero(banks))
        stream.write(".dc vbanks 0 1 1\n.end\n")
    try:
        with open(log, "w") as stream:
            status = subprocess.run(["ngspice", "-b", "-r", raw, deck], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError("ngspice timed out after %d s (%s)" % (timeout, log))
    except OSError as error:
        raise CheckError("cannot run ngspice: %s" % error)
    if status != 0 or not os.path.isfile(raw):
        raise CheckError("ngspice stopped with %d (%s)" % (status, log))

    with open(raw, "rb") as stream:
        data = stream.read()
    mark = data.find(b"Binary:\n")
    head = data[:max(mark, 0)].decode(errors="replace").splitlines()
    counts = dict(line.split(":", 1) for line in head if line.startswith("No. "))
    if mark < 0 or counts.get("No. Points", "").strip() != "2":
        raise CheckError("%s holds no two-point solution (%s)" % (raw, log))
    variables = int(counts["No. Variables"])
    listed = head[head.index("Variables:") + 1:][:variables]
    values = np.frombuffer(data, np.float64, 2 * variables, mark + len(b"Binary:\n")).reshape(2, variables)
    drops = np.full((2, size), np.nan)
    for column, line in enumerate(listed):
        found = re.match(r"\s*\d+\s+v\(n(\d+)\)\s", line)
        if found:
            drops[:, int(found.group(1))] = -values[:, column]
    drops[1] -= drops[0]
    return drops


def analyse(rail, grid, out, bank_power, cell_power, timeout):
    dbu, banks, psm_worst = read_log(os.path.join(grid, rail + ".log"))
    nodes, resistors, loads, sources, owners = read_spice(os.path.join(grid, rail + ".sp"))
    kind, layer, x, y = nodes["kind"], nodes["layer"], nodes["x"] / dbu, nodes["y"] / dbu
    first, second = resistors[:, 0].astype(np.int64), resistors[:, 1].astype(np.int64)
    size = len(x)

    # BANKS
    # PSM ties a bank's own node to the middle of each of its M6 pin stripes by 1 mohm, which
    # joins the stripes where the bank does not. That node and its ties are left out, and the
    # bank's current is drawn evenly at the M7-to-M6 vias that land on its stripes.
    inside = np.full(size, "", dtype=object)
    for bank, (left, bottom, right, top) in banks.items():
        inside[(x >= left) & (x <= right) & (y >= bottom) & (y <= top)] = bank
    own = (kind == "ITermNode") & (inside != "")
    keep = ~(own[first] | own[second])
    first, second, ohms = first[keep], second[keep], resistors[keep, 2]
    load = np.zeros(size)
    for number, current in loads.items():
        load[number] = current
    left_out = load[own].sum()
    load[own] = 0.0
    via = ((layer[first] == "M6") & (layer[second] == "M7")) | ((layer[first] == "M7") & (layer[second] == "M6"))
    pin = (layer == "M6") & (inside != "")
    landing = np.zeros(size, dtype=bool)
    landing[first[via & pin[first]]] = True
    landing[second[via & pin[second]]] = True
    bank_load = np.zeros(size)
    counts = {}
    for bank in banks:
        counts[bank] = np.count_nonzero(landing & (inside == bank))
        if counts[bank] == 0:
            raise CheckError("%s: no M7-to-M6 via lands on %s" % (rail, bank))
        bank_load[landing & (inside == bank)] = bank_power / SUPPLY_V / counts[bank]

    # CONNECTIVITY
    fixed = np.zeros(size, dtype=bool)
    fixed[sources] = True
    used = np.zeros(size, dtype=bool)
    used[first] = used[second] = True
    used |= fixed
    ends = np.concatenate([first, second])
    order = np.argsort(ends, kind="stable")
    neighbours = np.concatenate([second, first])[order]
    start = np.searchsorted(ends[order], np.arange(size + 1))
    reached = fixed.copy()
    frontier = np.flatnonzero(fixed)
    while len(frontier):
        spans = start[frontier + 1] - start[frontier]
        offsets = np.arange(spans.sum()) - np.repeat(np.cumsum(spans) - spans, spans)
        touched = neighbours[np.repeat(start[frontier], spans) + offsets]
        frontier = np.unique(touched[~reached[touched]])
        reached[frontier] = True
    floating = np.count_nonzero(used & ~reached) + np.count_nonzero(load[~used])
    if floating:
        raise CheckError("%s: %d grid nodes reach no source" % (rail, floating))

    # SOLVE
    drops = solve(out, rail, size, first, second, ohms, fixed, load, bank_load, timeout)
    if np.isnan(drops[:, used]).any():
        raise CheckError("%s: ngspice gives no voltage for %d grid nodes" % (rail, np.isnan(drops[0, used]).sum()))
    # The solution must be consistent to RESIDUAL_V at every node: the current left unbalanced
    # there, over the node's own conductance, is the voltage that would settle it. A bound on
    # the current alone fails by rounding where a cell's pin hangs on 1 mohm to its rail.
    residual = 0.0
    for solution, part in zip(drops, (load, bank_load)):
        flow = (solution[first] - solution[second]) / ohms
        balance = np.bincount(second, flow, size) - np.bincount(first, flow, size) + part
        conductance = np.bincount(first, 1.0 / ohms, size) + np.bincount(second, 1.0 / ohms, size)
        correction = np.zeros(size)
        check = used & ~fixed
        correction[check] = np.abs(balance[check]) / conductance[check]
        number = int(np.argmax(correction))
        if correction[number] > RESIDUAL_V:
            raise CheckError("%s: the solution leaves %.2e A unbalanced at %s, %.2e V at its conductance"
                             % (rail, abs(balance[number]), nodes["name"][number], correction[number]))
        residual = max(residual, correction.max())

    # RESULTS
    # PSM's standard-cell power comes from OpenSTA's default activity, so it is scaled to the
    # power of the tile's own cells on the march workload.
    cells, macros = drops
    scale = cell_power / (load.sum() * SUPPLY_V)
    drop = np.where(used, cells * scale + macros, np.nan) * 1000.0

    def worst(mask):
        number = int(np.flatnonzero(mask)[np.nanargmax(drop[mask])])
        owner = owners.get(number)
        return drop[number], "%s %s (%.3f, %.3f) %s%s" % (nodes["name"][number], layer[number], x[number], y[number],
                                                           inside[number] or "top", ", " + owner if owner else "")

    return {
        "rail": rail, "nodes": int(used.sum()), "resistors": len(ohms), "sources": len(sources),
        "psm_power_mw": load.sum() * SUPPLY_V * 1000.0, "scale": scale, "left_out_ma": left_out * 1000.0,
        "landings": counts, "residual": residual,
        "cells_alone_mv": np.max(cells[used]) * 1000.0, "psm_mv": psm_worst * 1000.0,
        "worst": worst(used), "worst cell": worst((kind == "ITermNode") & ~own), "worst landing": worst(landing),
    }


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the routed tile, with each bank's current "
                                                 "drawn at the vias that land on its M6 pins.")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/tile/6_final.odb"))
    parser.add_argument("--spef", default=os.path.join(ROOT, "build/tile/6_final.spef"))
    parser.add_argument("--farms", default=os.path.join(ROOT, "build/tile/reports/via_farms.toml"))
    parser.add_argument("--bank-views", default=os.path.join(ROOT, "build/bank/views"))
    parser.add_argument("--bank-report", default=os.path.join(ROOT, "build/signoff/bank/report.json"))
    parser.add_argument("--tile-report", default=os.path.join(ROOT, "build/signoff/tile/report.json"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/tile.limits.toml"))
    parser.add_argument("--grid", help="folder of VDD.sp, VSS.sp and their OpenROAD logs from an earlier run, "
                                       "in place of running OpenROAD")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/tile_ir"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    began = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    failures, results = [], []
    bank_power = None

    # INPUTS AND GRIDS
    try:
        bank_power, bank_drops, cell_power = read_reports(arguments.bank_report, arguments.tile_report)
        with open(arguments.limits, "rb") as stream:
            tile_limit = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
        grid = arguments.grid
        if grid is None:
            for path in (arguments.odb, arguments.spef):
                if not os.path.isfile(path):
                    raise CheckError("missing %s" % path)
            sources = write_sources(arguments.farms, arguments.out)
            with ThreadPoolExecutor(max_workers=2) as pool:
                failures += [error for error in pool.map(lambda rail: write_grid(arguments, rail, sources[rail]),
                                                         RAILS) if error]
            grid = arguments.out
        if not failures:
            for rail in RAILS:
                results.append(analyse(rail, grid, arguments.out, bank_power, cell_power, arguments.timeout))
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        failures.append(str(error))

    # REPORT
    if bank_power is not None:
        print("bank power %.2f mW each (power_mw of %s), tile's own cells %.2f mW (power_mw less macro_power_mw "
              "of %s)" % (bank_power * 1000.0, os.path.relpath(arguments.bank_report, ROOT), cell_power * 1000.0,
                          os.path.relpath(arguments.tile_report, ROOT)))
    for result in results:
        rail = result["rail"]
        print()
        print("%s: %d nodes, %d resistors, %d source nodes under the via farms" % (
            rail, result["nodes"], result["resistors"], result["sources"]))
        print("  standard cells %.2f mW from PSM, scaled by %.3f; %.3f mA on the banks' own nodes left out" % (
            result["psm_power_mw"], result["scale"], result["left_out_ma"]))
        print("  landing vias: %s" % " ".join("%s %d" % item for item in sorted(result["landings"].items())))
        print("  largest imbalance at a node, as voltage: %.1e V" % result["residual"])
        agreement = abs(result["cells_alone_mv"] / result["psm_mv"] - 1.0)
        print("  standard cells alone, unscaled: %.3f mV worst, PSM's own solution %.3f mV  %s" % (
            result["cells_alone_mv"], result["psm_mv"], "agrees" if agreement <= AGREEMENT else "FAIL"))
        if agreement > AGREEMENT:
            failures.append("%s: ngspice and PSM differ by %.1f %% on the standard cells alone" % (
                rail, agreement * 100.0))
        for label in ("worst", "worst cell", "worst landing"):
            value, place = result[label]
            print("  %-14s %7.2f mV %6.3f %%  %s" % (label, value, value / SUPPLY_V / 10.0, place))
    print()
    print("%-4s %10s %10s %10s  %s" % ("rail", "tile_pct", "bank_pct", "sum_pct", "verdict"))
    for result in results:
        rail = result["rail"]
        tile = result["worst"][0] / SUPPLY_V / 10.0
        total = tile + bank_drops[rail]
        verdict = "PASS" if tile <= tile_limit and total <= IR_DROP_PCT else "FAIL"
        print("%-4s %10.3f %10.3f %10.3f  %s (tile at most %.2f %%, sum at most %.1f %%)" % (
            rail, tile, bank_drops[rail], total, verdict, tile_limit, IR_DROP_PCT))
        if verdict == "FAIL":
            failures.append("%s over its limit" % rail)
    for failure in failures:
        print("tile-ir: %s" % failure)
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0 ** 2
    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0 ** 2
    print("tile-ir: %.0f s, peak memory %.1f GB here and %.1f GB in the largest OpenROAD or ngspice run" % (
        time.time() - began, own, largest))
    passed = not failures and len(results) == len(RAILS)
    print("tile-ir: %s (files in %s)" % ("PASS" if passed else "FAIL", arguments.out))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
