import re
import sys
from pathlib import Path

SOURCE = re.compile(r"\s*source\s+(\S+)\s*$")
HELPER = "/opt/signoff/sdc.tcl"
CALL = re.compile(r"\[at_mean_arrival\s+(\S+?)\]")
UNRESOLVED = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|/opt/signoff|SIGNOFF_")


def flatten(path, inlined):
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if not match:
            lines.append(line)
            continue
        name = match.group(1)
        if name.startswith("$constraints/"):
            part = path.parent / name.split("/", 1)[1]
            if not part.is_file():
                sys.exit(f"{path}: {name} is not in {path.parent}")
            inlined.append(part.name)
            lines.append(f"# {part.name}")
            lines += flatten(part, inlined)
        elif name == HELPER:
            # at_mean_arrival propagates every clock once the tree is built, which the hand-off must now do itself.
            lines.append("# The port budgets count from the built tree, so every clock is propagated.")
            lines.append("set_propagated_clock [all_clocks]")
        else:
            sys.exit(f"{path}: 'source {name}' would not stand alone in the hand-off")
    return lines


if len(sys.argv) != 6:
    sys.exit("usage: sdc.py MODE_SDC REFERENCES CORNER DATABASE OUTPUT")
source, table, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[5])
corner, database = sys.argv[3], sys.argv[4]

# REFERENCES
if not table.is_file():
    sys.exit(f"{table}: no reference table for {source.name} at {corner}")
references = {}
for number, row in enumerate(table.read_text().splitlines(), 1):
    fields = row.split("\t")
    if len(fields) != 3 or not re.fullmatch(r"-?\d+\.\d", fields[2]):
        sys.exit(f"{table}:{number}: cannot read '{row}'")
    clock, pin, mean = fields
    if re.search(r"[{}\s]", pin):
        sys.exit(f"{table}:{number}: pin name {pin} cannot be quoted in braces")
    if clock in references:
        sys.exit(f"{table}:{number}: a second reference for {clock}")
    references[clock] = (pin, mean)

# RESOLVED SDC
inlined = []
asked = set()
lines = []
for line in flatten(source, inlined):
    for clock in CALL.findall(line):
        asked.add(clock)
        if clock not in references:
            sys.exit(f"{source.name}: at_mean_arrival {clock} chose no register in {database} at {corner}, "
                     "so the port delays would have no reference (is the clock tree built?)")
        pin, mean = references[clock]
        lines.append(f"# Reference register of {clock} in the hand-off's final database, "
                     f"nearest the mean clock arrival of {mean} ps at the {corner} corner")
    lines.append(CALL.sub(lambda match: "[list -clock {0} -reference_pin [get_pins {{{1}}}]]".format(
        match.group(1), references[match.group(1)][0]), line))

unused = sorted(set(references) - asked)
if unused:
    sys.exit(f"{table}: references for {', '.join(unused)}, which {source.name} never asks for")
for number, line in enumerate(lines, 2):
    if UNRESOLVED.search(line.split("#", 1)[0]):
        sys.exit(f"{output.name}:{number}: still needs the sign-off helper: {line.strip()}")

parts = f" with its sourced files inlined ({', '.join(inlined)})" if inlined else ""
header = [f"# {source.name}{parts}, for the {corner} corner of {Path(database).name}.",
          "# As at sign-off, the kit's ICG cells are read with no when condition on their falling clock arc.",
          "# Without that, a register behind a clock gate held open (shift mode) sees no rising edge, and a",
          "# reference register there would void the port delays."]
output.write_text("\n".join(header + lines) + "\n")
print(f"{output}: " +
      ", ".join(f"{clock} from {pin} ({mean} ps)" for clock, (pin, mean) in sorted(references.items())))
