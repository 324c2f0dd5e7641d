#!/usr/bin/env python3
"""Bad input for the channel check: a copy of the top's DEF with sector 1 moved 30 um up."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
placement = re.compile(r"(- u_sector1 ctu_sector \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
found = placement.search(text)
if not found:
    sys.exit(f"{source}: u_sector1 is not placed")
moved = int(found.group(3)) + int(30 * units)
text = text[:found.start()] + f"{found.group(1)}{found.group(2)} {moved}{found.group(4)}" + text[found.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"move_sector: u_sector1 moved from y {int(found.group(3)) / units} to {moved / units} um in {target}")
