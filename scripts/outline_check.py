#!/usr/bin/env python3
"""Sector utilization at the floorplan, and the plain channels between the sectors at the top."""

import argparse
import re
import sys

from netlist import area, read_lef_macros, read_modules, run_check

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")


def read_def(path, want_components=False):
    """Units, die, rows and, if asked, the placed components of a DEF: {name: (master, x, y, orientation)}."""
    units = None
    die = None
    rows = []
    components = {}
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11])
                rows.append((x, y, count_x, count_y, step_x))
            elif line.startswith("COMPONENTS"):
                in_components = want_components
            elif line.startswith("END COMPONENTS"):
                in_components = False
                if not want_components:
                    continue
                break
            elif in_components:
                statement += " " + line.strip()
                if statement.endswith(";"):
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if found:
                        name, master, x, y, orientation = found.groups()
                        components[name] = (master, float(x), float(y), orientation)
                    statement = ""
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                if not want_components:
                    break
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die, rows, components


def row_box(rows, units, row_height):
    if not rows:
        return None
    left = min(x for x, y, count_x, count_y, step in rows)
    bottom = min(y for x, y, count_x, count_y, step in rows)
    right = max(x + count_x * step for x, y, count_x, count_y, step in rows)
    top = max(y for x, y, count_x, count_y, step in rows) + row_height * units
    return left / units, bottom / units, right / units, top / units


def utilization(arguments, macros):
    units, die, rows, components = read_def(arguments.def_file)
    box = row_box(rows, units, arguments.row_height)
    if box is None:
        print(f"FAIL sector utilization: no rows in {arguments.def_file}")
        sys.exit(1)
    core_area = (box[2] - box[0]) * (box[3] - box[1])
    module = read_modules(arguments.netlist).get("ctu_sector")
    if module is None:
        print(f"FAIL sector utilization: no module ctu_sector in {arguments.netlist}")
        sys.exit(1)
    cell_area = 0.0
    unknown = set()
    for master, name, pins in module.instances:
        if master not in macros:
            unknown.add(master)
        elif not PHYSICAL.search(master):
            cell_area += area(macros, master)
    if unknown:
        print(f"FAIL sector utilization: cells without a LEF view {sorted(unknown)[:3]}")
        sys.exit(1)
    share = 100.0 * cell_area / core_area
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    print(f"sector utilization: die {die_width:.2f} x {die_height:.2f} um, core {box[2] - box[0]:.2f} x "
          f"{box[3] - box[1]:.2f} um = {core_area:.0f} um2")
    print(f"sector utilization: synthesized cells {cell_area:.0f} um2 in {arguments.netlist}")
    ok = abs(share - arguments.target) <= arguments.tolerance
    word = "PASS" if ok else "FAIL"
    print(f"{word} sector utilization: {share:.2f}% at the floorplan (target {arguments.target}% "
          f"+- {arguments.tolerance})")
    sys.exit(0 if ok else 1)


def channels(arguments, macros):
    units, die, rows, components = read_def(arguments.def_file, want_components=True)
    if "ctu_sector" not in macros or macros["ctu_sector"]["size"] is None:
        print("FAIL sector channels: no size for ctu_sector in the LEF files")
        sys.exit(1)
    width, height = macros["ctu_sector"]["size"]
    boxes = {}
    for index in range(4):
        name = f"u_sector{index}"
        if name not in components or components[name][0] != "ctu_sector":
            print(f"FAIL sector channels: {name} is not placed in {arguments.def_file}")
            sys.exit(1)
        master, x, y, orientation = components[name]
        turned = orientation in ("E", "W", "FE", "FW")
        extent_x, extent_y = (height, width) if turned else (width, height)
        boxes[name] = (x / units, y / units, x / units + extent_x, y / units + extent_y)

    failures = 0
    for low, high in (("u_sector0", "u_sector1"), ("u_sector3", "u_sector2")):
        lower, upper = boxes[low], boxes[high]
        overlap = min(lower[2], upper[2]) - max(lower[0], upper[0])
        gap = upper[1] - lower[3]
        channel = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
        # A plain channel carries wires only: no standard-cell row and no cell may lie in it.
        crossing_rows = 0
        for x, y, count_x, count_y, step in rows:
            row = (x / units, y / units, (x + count_x * step) / units, y / units + arguments.row_height)
            if row[0] < channel[2] and row[2] > channel[0] and row[1] < channel[3] and row[3] > channel[1]:
                crossing_rows += 1
        cells = []
        for name, (master, x, y, orientation) in components.items():
            if master not in macros or macros[master]["size"] is None or master == "ctu_sector":
                continue
            cell_x, cell_y = x / units, y / units
            cell_width, cell_height = macros[master]["size"]
            if cell_x < channel[2] and cell_x + cell_width > channel[0] and cell_y < channel[3] and cell_y + cell_height > channel[1]:
                cells.append(name)
        ok = overlap > 0 and 0 < gap <= arguments.limit and crossing_rows == 0 and not cells
        failures += not ok
        word = "PASS" if ok else "FAIL"
        print(f"{word} channel {low} to {high}: {gap:.2f} um (limit {arguments.limit}), side by side over "
              f"{overlap:.2f} um, {crossing_rows} rows and {len(cells)} cells in it {cells[:3]}")
    for name, box in boxes.items():
        print(f"sector channels: {name} at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um, "
              f"{components[name][3]}")
    if failures:
        print(f"FAIL sector channels: {failures} of 2 channels")
        sys.exit(1)
    print("PASS sector channels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["utilization", "channels"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, and the sector's abstract for channels")
    parser.add_argument("--netlist", help="the sector's synthesized netlist, for utilization")
    parser.add_argument("--target", type=float, default=52.0, help="utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization, in points")
    parser.add_argument("--limit", type=float, default=40.0, help="widest plain channel in um")
    parser.add_argument("--row-height", type=float, default=2.72)
    arguments = parser.parse_args()
    macros = read_lef_macros(arguments.lef)
    if arguments.check == "utilization":
        utilization(arguments, macros)
    else:
        channels(arguments, macros)


if __name__ == "__main__":
    run_check("outline", main)
