#!/usr/bin/env python3
"""Logic cells of the changed top's DEF that the released top's DEF does not have, one name a line, with the
box around them in microns on the first line. Fillers, decap, taps and antenna diodes are left out."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)")


def components(path):
    cells = {}
    inside = False
    units = 1000
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells, units
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+).*\( (-?\d+) (-?\d+) \)", line)
                if match and not PHYSICAL.match(match.group(2)):
                    cells[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    sys.exit(f"added_cells: no COMPONENTS section in {path}")


parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

released, _ = components(args.released)
changed, _ = components(args.changed)
added = sorted(name for name in changed if name not in released)
if not added:
    sys.exit("added_cells: the changed top adds no cell")
xs = [changed[name][0] for name in added]
ys = [changed[name][1] for name in added]
with open(args.out, "w") as stream:
    stream.write(f"{min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")
    stream.write("\n".join(added) + "\n")
print(f"added_cells: {len(added)} cells in {min(xs):.1f} {min(ys):.1f} {max(xs):.1f} {max(ys):.1f}")
