#!/usr/bin/env python3
"""Bad input for the utilization check: a copy of the sector's floorplan DEF without its top tenth of rows."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()
rows = [index for index, line in enumerate(lines) if line.startswith("ROW ")]
if not rows:
    sys.exit(f"{source}: no rows")
dropped = set(rows[len(rows) - len(rows) // 10:])
with open(target, "w") as handle:
    handle.writelines(line for index, line in enumerate(lines) if index not in dropped)
print(f"shrink_core: {len(dropped)} of {len(rows)} rows removed in {target}")
