import re
import sys
from pathlib import Path

SOURCE = re.compile(r"\s*source\s+(\S+)\s*$")


def flatten(path, inlined, installed):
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
            lines += flatten(part, inlined, installed)
        elif Path(name).is_absolute() and Path(name).is_file():
            installed.append(name)
            lines.append(line)
        else:
            sys.exit(f"{path}: cannot resolve 'source {name}'")
    return lines


source, output = Path(sys.argv[1]), Path(sys.argv[2])
inlined, installed = [], []
lines = flatten(source, inlined, installed)

# The header names what was inlined and what the SDC still sources where it is installed.
header = [f"# {source.name} with its own sourced files inlined ({', '.join(inlined) or 'none'})."]
for name in installed:
    header.append(f"# {name} is sourced where it is installed and is not part of the hand-off.")
output.write_text("\n".join(header + lines) + "\n")
print(f"{output}: {len(inlined)} files inlined, {len(installed)} sourced as installed")
