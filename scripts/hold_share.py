#!/usr/bin/env python3
"""Share of a level's cell area taken by the buffers and delay cells that hold repair added.

Timing repair names each cell that it adds for hold 'hold' followed by a number. A hold cell is therefore an
instance of the routed netlist whose name is 'hold' and digits and whose cell is a buffer or delay cell. The
floorplan's netlist, from before any repair, confirms that each of them was added by repair. Cell area counts every standard cell except fill, decap and tap cells; SRAMs and sectors are not
part of a level's own cells.
"""

import argparse
import collections
import re
import sys

from netlist import area, read_lef_macros, read_modules, run_check

HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="netlist after the last hold repair")
    parser.add_argument("--before", required=True, help="netlist from before any repair")
    parser.add_argument("--lef", required=True, help="cell LEF")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    arguments = parser.parse_args()

    macros = read_lef_macros([arguments.lef])
    final = read_modules(arguments.netlist)[arguments.level]
    before = read_modules(arguments.before)[arguments.level]
    earlier = {name for master, name, pins in before.instances}

    cell_area = 0.0
    hold_area = 0.0
    hold_cells = collections.Counter()
    misnamed = []
    old = []
    other_new = collections.Counter()
    other_area = 0.0
    for master, name, pins in final.instances:
        if master not in macros or PHYSICAL.search(master):
            continue
        size = area(macros, master)
        cell_area += size
        plain = name.lstrip("\\")
        if HOLD_NAME.match(plain):
            if not DELAY_CELL.search(master):
                misnamed.append(f"{plain} ({master})")
                continue
            hold_area += size
            hold_cells[master.split("__")[-1]] += 1
            if name in earlier:
                old.append(plain)
        elif name not in earlier and DELAY_CELL.search(master) and "dly" in master:
            other_new[re.sub(r"\d+$", "", plain)] += 1
            other_area += size

    if cell_area == 0.0:
        print(f"FAIL hold buffers {arguments.level}: no standard cell found in {arguments.netlist}")
        sys.exit(1)
    share = 100.0 * hold_area / cell_area
    count = sum(hold_cells.values())
    print(f"hold buffers {arguments.level}: {count} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 of cells")
    print(f"hold buffers {arguments.level}: by cell {dict(sorted(hold_cells.items()))}")
    print(f"hold buffers {arguments.level}: {count - len(old)} of them added since {arguments.before}")
    if other_new:
        # Repair can also turn a port or fan-out buffer into a delay cell. Those were not added for hold, so they
        # are listed apart.
        print(f"hold buffers {arguments.level}: delay cells under other names, not counted: {dict(other_new)}, "
              f"{other_area:.1f} um2; with them the share would be {100.0 * (hold_area + other_area) / cell_area:.2f}%")

    failures = []
    if misnamed:
        failures.append(f"{len(misnamed)} cells named as hold cells are no buffer or delay cell, first {misnamed[:3]}")
    if old:
        failures.append(f"{len(old)} hold cells were already in {arguments.before}, first {old[:3]}")
    if share >= arguments.limit:
        failures.append(f"share {share:.2f}% is not under {arguments.limit}%")
    if failures:
        print(f"FAIL hold buffers {arguments.level}: {share:.2f}% of cell area; " + "; ".join(failures))
        sys.exit(1)
    print(f"PASS hold buffers {arguments.level}: {share:.2f}% of cell area (under {arguments.limit}%)")


if __name__ == "__main__":
    run_check("hold buffers", main)
