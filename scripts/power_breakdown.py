#!/usr/bin/env python3
"""Power breakdown of one sign-off run, by class of cell and by unit.

Reads the run's report.json (the figures of the power check) and its power/instances.tsv (the power of
each leaf instance at the power check's mode and corner on the workload), and prints reStructuredText
tables: the report's own split, the sum over classes of cell, and the sum over units (the first element
of the instance path). Cells that synthesis left without a hierarchical name are summed as one row.

The class sums add up to the instances' total; the script stops with an error if that total and the
report's power_mw less macro_power_mw differ by more than 0.5%, or if a line of the table can't be read.

    power_breakdown.py RUN_DIR [--label TEXT] [--csv FILE]
"""
import argparse
import csv
import json
import re
import sys

CLASSES = [
    # (class, test on instance name and cell name), first match wins
    ("macros", lambda n, c: not c.startswith("sky130_fd_sc_hd__")),
    ("clock gates", lambda n, c: re.search(r"__s?dlclkp_", c) is not None),
    ("flops", lambda n, c: re.search(r"__(s?df[a-z]*|edf[a-z]*|dl[a-z]*tp|dlx[a-z]*|dlr[a-z]*)_\d", c) is not None),
    ("clock tree buffers", lambda n, c: re.match(r"(clkbuf_|htree_|pclk_pad|scan_clk_buffer|clkload)", n) is not None),
    ("hold buffers", lambda n, c: n.startswith("hold")),
    ("repair buffers", lambda n, c: re.match(r"(rebuffer|fanout|load_slew|max_length|split|wire|remap|antbuf)\d", n) is not None),
    ("port buffers", lambda n, c: re.match(r"(input|output)\d", n) is not None),
    ("fill, decap, taps, diodes", lambda n, c: re.match(r"(FILLER_|TAP_|ANTENNA|antload|PHY_)", n) is not None),
    ("logic", lambda n, c: True),
]

REPORT_KEYS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
               "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def unit_of(name):
    head = name.split(".")[0]
    if "." not in name:
        return "(no unit: synthesis and layout cells)"
    return re.sub(r"\[\d+\]", "[*]", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the sign-off run folder, holding report.json and power/instances.tsv")
    parser.add_argument("--label", default="")
    parser.add_argument("--csv", help="also write the class and unit sums as CSV")
    args = parser.parse_args()

    with open(f"{args.run}/report.json") as handle:
        figures = json.load(handle)["figures"]
    missing = [key for key in REPORT_KEYS if key not in figures]
    if missing:
        sys.exit(f"power_breakdown: report.json has no {', '.join(missing)}")

    classes = {name: [0, 0.0, 0.0, 0.0] for name, _ in CLASSES}
    units = {}
    total = 0.0
    logic_total = 0.0
    with open(f"{args.run}/power/instances.tsv") as handle:
        rows = csv.reader(handle, delimiter="\t")
        head = next(rows)
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected head {head}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                sys.exit(f"power_breakdown: line {number} has {len(row)} fields")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, power = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                sys.exit(f"power_breakdown: line {number} is not numeric: {row}")
            kind = next(label for label, test in CLASSES if test(name, cell))
            entry = classes[kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += power
            total += power
            if kind == "macros":
                continue
            logic_total += power
            unit = unit_of(name)
            cells, flops, unit_power = units.get(unit, (0, 0, 0.0))
            units[unit] = (cells + 1, flops + (kind == "flops"), unit_power + power)

    own = figures["power_mw"] - figures["macro_power_mw"]
    if abs(logic_total - own) > 0.005 * max(own, 1e-9):
        sys.exit(f"power_breakdown: instances without macros sum to {logic_total:.4f} mW, "
                 f"the report's power_mw less macro_power_mw is {own:.4f} mW")

    label = f" ({args.label})" if args.label else ""
    print(f"Report figures{label}")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - figure\n     - mW")
    for key in REPORT_KEYS:
        print(f"   * - {key}\n     - {figures[key]:.3f}")
    print(f"   * - power_mw less macro_power_mw (own logic and clock)\n     - {own:.3f}")
    print()
    print(f"By class{label}; mW at the power check's mode and corner")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - class\n     - cells\n     - internal\n     - switching\n     - total\n     - share of own")
    for name, _ in CLASSES:
        cells, internal, switching, power = classes[name]
        if cells == 0:
            continue
        share = "" if name == "macros" else f"{100 * power / logic_total:.1f}%"
        print(f"   * - {name}\n     - {cells}\n     - {internal:.3f}\n     - {switching:.3f}\n"
              f"     - {power:.3f}\n     - {share}")
    print()
    print(f"By unit{label}: cells that keep a hierarchical name (flops keep theirs); mW")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - unit\n     - cells\n     - flops\n     - total\n     - share of own")
    for unit, (cells, flops, power) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"   * - ``{unit}``\n     - {cells}\n     - {flops}\n     - {power:.3f}\n"
              f"     - {100 * power / logic_total:.1f}%")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["kind", "name", "cells", "flops", "mw"])
            for name, _ in CLASSES:
                cells, _, _, power = classes[name]
                writer.writerow(["class", name, cells, "", f"{power:.4f}"])
            for unit, (cells, flops, power) in sorted(units.items()):
                writer.writerow(["unit", unit, cells, flops, f"{power:.4f}"])


if __name__ == "__main__":
    main()
