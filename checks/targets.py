import argparse
import glob
import json
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BANKS = ["u_bank%d" % index for index in range(8)]

# TARGETS
# The bank outline was sized for 54%, which is a design point and not a ceiling, so the routed
# figure is held within 2 points of it either way.
UTILIZATION = 54.0        # bank, % of the core
UTILIZATION_TOLERANCE = 2.0
CHANNEL_UM = 12.0         # widest channel between banks
NOTCH_UM = (100.0, 308.12, 516.0, 428.62)  # revision A, x and y of the lower left and upper right corners
BANK_TOP_LAYER = "M6"
TILE_TOP_LAYER = "M7"
TILE_STRAP_LAYERS = ["M8", "M9"]
SLVT_PCT = 25.0
LATENCY_CYCLES = 9
IR_DROP_PCT = 3.0         # each rail, bank and top together
SUPPLIES = ("POWER", "GROUND")


class Table:
    def __init__(self):
        self.rows = []

    def add(self, name, measured, limit, verdict, source):
        self.rows.append((name, measured, limit, verdict, source))

    def missing(self, name, limit, what):
        self.add(name, "missing: " + what, limit, "FAIL", "-")

    def show(self):
        widths = [max(len(str(row[column])) for row in self.rows + [self.header()]) for column in range(4)]
        for row in [self.header()] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)) + "  " + row[4])

    @staticmethod
    def header():
        return ("target", "measured", "limit", "verdict", "source")

    def failed(self):
        return [row for row in self.rows if row[3] == "FAIL"]


def relative(path):
    return os.path.relpath(path, ROOT) if path else "-"


def read_report(path):
    if not os.path.isfile(path):
        return None
    try:
        with open(path) as stream:
            return json.load(stream)
    except ValueError:
        return None


def read_block(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    return chip.getBlock() if chip else None


def figure(report, name):
    value = (report or {}).get("figures", {}).get(name)
    return value if isinstance(value, (int, float)) else None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, area):
    return min(box[2], area[2]) > max(box[0], area[0]) and min(box[3], area[3]) > max(box[1], area[1])


def corners(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# ROUTED SHAPES
def signal_shapes(block):
    """Yields (layer, box) for every wire and via of the signal and clock nets, a via by its top layer."""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in SUPPLIES or net.getWire() is None:
            continue
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    yield via.getTopLayer(), corners(box)
                else:
                    yield box.getTechLayer(), corners(box)


def supply_shapes(block):
    """Yields (net, layer, box, is_via) for every special wire."""
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    yield net, via.getTopLayer(), corners(box), True
                else:
                    yield net, box.getTechLayer(), corners(box), False


# MEASUREMENTS
def utilization(table, report, path):
    name = "bank utilization"
    limit = "%.0f +- %.0f %%" % (UTILIZATION, UTILIZATION_TOLERANCE)
    value = figure(report, "utilisation_pct")
    if value is None:
        return table.missing(name, limit, "utilisation_pct in " + relative(path))
    verdict = "PASS" if abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL"
    table.add(name, "%.1f %%" % value, limit, verdict, relative(path))


def channels(table, block, path):
    name = "channels between banks"
    limit = "<= %.0f um" % CHANNEL_UM
    if block is None:
        return table.missing(name, limit, relative(path))
    banks = {inst.getName(): corners(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()
             and inst.getMaster().getName() == "sb_bank"}
    if sorted(banks) != BANKS:
        return table.missing(name, limit, "banks %s in %s" % (",".join(sorted(banks)) or "none", relative(path)))
    gaps = []
    for first, one in banks.items():
        for second, other in banks.items():
            # Neighbours to the east and to the north with nothing between them
            if other[0] >= one[2] and min(one[3], other[3]) > max(one[1], other[1]):
                between = [b for b in banks.values() if b[0] >= one[2] and b[2] <= other[0]
                           and min(b[3], one[3]) > max(b[1], one[1])]
                if not between:
                    gaps.append((microns(block, other[0] - one[2]), first, second))
            if other[1] >= one[3] and min(one[2], other[2]) > max(one[0], other[0]):
                between = [b for b in banks.values() if b[1] >= one[3] and b[3] <= other[1]
                           and min(b[2], one[2]) > max(b[0], one[0])]
                if not between:
                    gaps.append((microns(block, other[1] - one[3]), first, second))
    overlapping = [(a, b) for a in banks for b in banks if a < b and overlaps(banks[a], banks[b])]
    if not gaps or overlapping:
        return table.add(name, "banks overlap: %s" % overlapping if overlapping else "no neighbouring banks",
                         limit, "FAIL", relative(path))
    widest = max(gaps)
    verdict = "PASS" if widest[0] <= CHANNEL_UM + 1e-6 else "FAIL"
    table.add(name, "%.3f um (%s-%s), %d channels" % (widest[0], widest[1], widest[2], len(gaps)), limit, verdict,
              relative(path))


def notch(table, block, path, area_um, shapes):
    name = "notch kept out"
    limit = "nothing in x %g-%g y %g-%g" % (area_um[0], area_um[2], area_um[1], area_um[3])
    if block is None:
        return table.missing(name, limit, relative(path))
    area = [int(round(value * block.getDbUnitsPerMicron())) for value in area_um]

    # The outline must leave out exactly that rectangle.
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    shoelace = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
    xs, ys = [x for x, _ in points], [y for _, y in points]
    cut = (max(xs) - min(xs)) * (max(ys) - min(ys)) - shoelace
    corner_outside = area[2] == max(xs) and area[3] == max(ys)
    if cut != (area[2] - area[0]) * (area[3] - area[1]) or not corner_outside:
        return table.add(name, "outline %s does not leave out the notch" % [(microns(block, x), microns(block, y))
                                                                            for x, y in points],
                         limit, "FAIL", relative(path))

    found = []
    for inst in block.getInsts():
        if overlaps(corners(inst.getBBox()), area):
            found.append("cell " + inst.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlaps(corners(box), area):
                    found.append("pin %s/%s" % (bterm.getName(), box.getTechLayer().getName()))
    for net, layer, box, _ in supply_shapes(block):
        if overlaps(box, area):
            found.append("grid %s/%s" % (net.getName(), layer.getName()))
    found += ["wire on %s" % layer for layer in shapes["in_notch"]]
    if not shapes["count"]:
        return table.add(name, "no signal wires: not routed", limit, "FAIL", relative(path))
    verdict = "PASS" if not found else "FAIL"
    table.add(name, "%d shapes inside%s" % (len(found), (": " + ", ".join(sorted(set(found))[:4])) if found else ""),
              limit, verdict, relative(path))


def scan_wires(block, area=None):
    """The highest routing level of the signal wires and vias, and what of them lies in the area."""
    result = {"count": 0, "top": None, "in_notch": set()}
    if block is None:
        return result
    for layer, box in signal_shapes(block):
        result["count"] += 1
        if result["top"] is None or layer.getRoutingLevel() > result["top"].getRoutingLevel():
            result["top"] = layer
        if area is not None and overlaps(box, area):
            result["in_notch"].add(layer.getName())
    return result


def signal_layers(table, name, block, path, shapes, top_layer):
    limit = "M1 to %s" % top_layer
    if block is None:
        return table.missing(name, limit, relative(path))
    if not shapes["count"]:
        return table.add(name, "no signal wires: not routed", limit, "FAIL", relative(path))
    top = shapes["top"]
    allowed = block.getTech().findLayer(top_layer).getRoutingLevel()
    verdict = "PASS" if top.getRoutingLevel() <= allowed else "FAIL"
    table.add(name, "highest %s, %d shapes" % (top.getName(), shapes["count"]), limit, verdict, relative(path))


def straps(table, block, path):
    name = "tile power straps"
    limit = "M8 and M9, each rail"
    if block is None:
        return table.missing(name, limit, relative(path))
    lengths = {}
    for net, layer, box, is_via in supply_shapes(block):
        if is_via or net.getSigType() not in SUPPLIES:
            continue
        key = (net.getName(), layer.getName())
        lengths[key] = lengths.get(key, 0) + microns(block, max(box[2] - box[0], box[3] - box[1]))
    rails = sorted({net for net, _ in lengths})
    absent = ["%s/%s" % (rail, layer) for rail in rails for layer in TILE_STRAP_LAYERS if not lengths.get((rail, layer))]
    highest = max((block.getTech().findLayer(layer).getRoutingLevel() for _, layer in lengths), default=0)
    above = highest > block.getTech().findLayer(TILE_STRAP_LAYERS[-1]).getRoutingLevel()
    if not rails:
        return table.add(name, "no supply straps", limit, "FAIL", relative(path))
    text = ", ".join("%s %s %.0f um" % (rail, layer, lengths[(rail, layer)]) for rail in rails
                     for layer in TILE_STRAP_LAYERS if lengths.get((rail, layer)))
    if absent:
        text += "; none on " + ", ".join(absent)
    table.add(name, text, limit, "FAIL" if absent or above else "PASS", relative(path))


def vt_mix(table, level, block, path):
    name = "SLVT share, " + level
    limit = "<= %.0f %%" % SLVT_PCT
    if block is None:
        return table.missing(name, limit, relative(path))
    counts = {"R": 0, "L": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        cell = master.getName()
        if not master.getType().startswith("CORE") or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") \
                or master.isFiller() or re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            continue
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if found:
            counts[found.group(1)] += 1
    total = sum(counts.values())
    if not total:
        return table.missing(name, limit, "standard cells in " + relative(path))
    share = 100.0 * counts["SL"] / total
    table.add(name, "%.1f %% (%d of %d cells)" % (share, counts["SL"], total), limit,
              "PASS" if share <= SLVT_PCT else "FAIL", relative(path))


def clocks(table, level, report, path):
    for figure_name, label in (("clock_skew_ns", "clock skew"), ("clock_latency_ns", "clock insertion delay")):
        name = "%s, %s" % (label, level)
        value = figure(report, figure_name)
        if value is None:
            table.missing(name, "none in the specification", "%s in %s" % (figure_name, relative(path)))
        else:
            table.add(name, "%.1f ps" % (1000 * value), "none in the specification", "REPORT", relative(path))


def latency(table, tile_out):
    name = "read latency"
    limit = "<= %d cycles" % LATENCY_CYCLES
    # The bench prints the latency of every read that it checks by name; the requirement is for a
    # read that finds the queue empty and its slot free, which the bench names as such.
    for folder in ("gatesim/final", "bench"):
        logs = sorted(glob.glob(os.path.join(tile_out, folder, "run.*.log")))
        if logs:
            break
    else:
        return table.missing(name, limit, "bench logs under " + relative(tile_out))
    unqueued, every = [], []
    for log in logs:
        with open(log, errors="replace") as stream:
            for line in stream:
                found = re.match(r"note: (.*): latency (\d+)\s*$", line)
                if found:
                    every.append(int(found.group(2)))
                    if found.group(1) == "read with the queue empty":
                        unqueued.append(int(found.group(2)))
    if not unqueued:
        return table.missing(name, limit, "'read with the queue empty' in %s" % relative(os.path.dirname(logs[0])))
    worst = max(unqueued)
    table.add(name, "%d cycles in %d reads (all named reads %d to %d)" % (worst, len(unqueued), min(every), max(every)),
              limit, "PASS" if worst <= LATENCY_CYCLES else "FAIL", relative(os.path.dirname(logs[0])) + "/run.*.log")


def rail_drops(report):
    """{rail: % drop} from the items of the ir check."""
    drops = {}
    items = (report or {}).get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    return drops


def ir_drop(table, bank_report, bank_path, tile_report, tile_path):
    name = "static IR drop, bank + tile"
    limit = "<= %.0f %% each rail" % IR_DROP_PCT
    levels = [(bank_report, bank_path), (tile_report, tile_path)]
    for report, path in levels:
        if figure(report, "ir_drop_pct") is None:
            return table.missing(name, limit, "ir_drop_pct in " + relative(path))
    bank, tile = rail_drops(bank_report), rail_drops(tile_report)
    rails = sorted(set(bank) | set(tile))
    if not rails or set(bank) != set(tile):
        return table.missing(name, limit, "the same drop/RAIL items in both reports (bank %s, tile %s)" % (
            sorted(bank), sorted(tile)))
    # Each level's figure is its worst rail, so the figures must agree with the items.
    for report, drops, path in ((bank_report, bank, bank_path), (tile_report, tile, tile_path)):
        if abs(max(drops.values()) - figure(report, "ir_drop_pct")) > 1e-3:
            return table.add(name, "ir_drop_pct %.4g differs from its worst rail %.4g" % (
                figure(report, "ir_drop_pct"), max(drops.values())), limit, "FAIL", relative(path))
    sums = {rail: bank[rail] + tile[rail] for rail in rails}
    worst = max(rails, key=lambda rail: sums[rail])
    text = ", ".join("%s %.3f %% (%.3f + %.3f)" % (rail, sums[rail], bank[rail], tile[rail]) for rail in rails)
    table.add(name, text, limit, "PASS" if sums[worst] <= IR_DROP_PCT else "FAIL",
              "%s, %s" % (relative(bank_path), relative(tile_path)))


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification that signoff does not measure.")
    parser.add_argument("--bank", required=True, help="output folder of the bank's full signoff run")
    parser.add_argument("--tile", required=True, help="output folder of the tile's full signoff run")
    parser.add_argument("--bank-db", help="in place of BANK/layout/final.odb")
    parser.add_argument("--tile-db", help="in place of TILE/layout/final.odb")
    parser.add_argument("--bank-report", help="in place of BANK/report.json")
    parser.add_argument("--tile-report", help="in place of TILE/report.json")
    parser.add_argument("--notch", nargs=4, type=float, default=NOTCH_UM, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the notch in um (default: revision A)")
    arguments = parser.parse_args(sys.argv[1:])

    bank_report_path = os.path.abspath(arguments.bank_report or os.path.join(arguments.bank, "report.json"))
    tile_report_path = os.path.abspath(arguments.tile_report or os.path.join(arguments.tile, "report.json"))
    bank_db_path = os.path.abspath(arguments.bank_db or os.path.join(arguments.bank, "layout/final.odb"))
    tile_db_path = os.path.abspath(arguments.tile_db or os.path.join(arguments.tile, "layout/final.odb"))
    bank_report, tile_report = read_report(bank_report_path), read_report(tile_report_path)
    bank_block, tile_block = read_block(bank_db_path), read_block(tile_db_path)

    table = Table()
    for report, path in ((bank_report, bank_report_path), (tile_report, tile_report_path)):
        if report is None:
            print("targets: cannot read %s" % relative(path))
    for block, path in ((bank_block, bank_db_path), (tile_block, tile_db_path)):
        if block is None:
            print("targets: cannot read %s" % relative(path))
    area = [int(round(value * 1000)) for value in arguments.notch]
    if tile_block:
        area = [int(round(value * tile_block.getDbUnitsPerMicron())) for value in arguments.notch]
    bank_shapes, tile_shapes = scan_wires(bank_block), scan_wires(tile_block, area)

    # FLOORPLAN
    utilization(table, bank_report, bank_report_path)
    channels(table, tile_block, tile_db_path)
    notch(table, tile_block, tile_db_path, arguments.notch, tile_shapes)

    # LAYERS
    signal_layers(table, "bank signal layers", bank_block, bank_db_path, bank_shapes, BANK_TOP_LAYER)
    signal_layers(table, "tile signal layers", tile_block, tile_db_path, tile_shapes, TILE_TOP_LAYER)
    straps(table, tile_block, tile_db_path)

    # CELLS AND CLOCKS
    vt_mix(table, "bank", bank_block, bank_db_path)
    vt_mix(table, "tile", tile_block, tile_db_path)
    clocks(table, "bank", bank_report, bank_report_path)
    clocks(table, "tile", tile_report, tile_report_path)

    # FUNCTION AND POWER
    latency(table, os.path.abspath(arguments.tile))
    ir_drop(table, bank_report, bank_report_path, tile_report, tile_report_path)

    table.show()
    failed = table.failed()
    print("targets: %s, %d of %d lines failed" % ("FAIL" if failed else "PASS", len(failed), len(table.rows)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
