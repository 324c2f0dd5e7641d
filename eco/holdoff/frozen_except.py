#!/usr/bin/env python3
"""Writes the exceptions of the [frozen] table from the ECO stage's record of its changes"""

import argparse
import re
import sys

BEGIN = "# begin ECO changes"
END = "# end ECO changes"


def quoted(names, per_line):
    lines = []
    for start in range(0, len(names), per_line):
        lines.append("    " + " ".join(f'"{name}",' for name in names[start:start + per_line]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="reports/eco_changes.rpt of the ECO stage")
    parser.add_argument("config", help="sign-off configuration to update")
    parser.add_argument("--check", action="store_true", help="only compare, and fail where the lists differ")
    args = parser.parse_args()

    kinds = {"removed": [], "added_register": [], "added_clock_buffer": [], "added_gate_buffer": [],
             "retapped_gate": [], "moved": [], "resized": []}
    with open(args.record) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] not in kinds:
                sys.exit(f"frozen_except: {args.record}: unknown line {line.strip()}")
            kinds[words[0]].append(words[1].replace("\\", ""))
    if kinds["moved"]:
        sys.exit(f"frozen_except: the ECO moved cells of the release: {' '.join(kinds['moved'][:5])}")

    # New registers by their units, as the clock tree names them
    units = sorted({re.sub(r"\[\d+\]\$.*$|\$.*$", "", name) for name in kinds["added_register"]})
    block = [BEGIN, "# written by eco/holdoff/frozen_except.py (make holdoff-except) from the ECO stage's record",
             "except = [", "    # new registers on the spine's trig_clk tree"]
    block += [f'    "{unit}*",' for unit in units]
    if kinds["added_clock_buffer"]:
        block += ["    # their leaf buffers, beside the leaves that they copy"]
        block += quoted(sorted(kinds["added_clock_buffer"]), 4)
    if kinds["added_gate_buffer"]:
        block += ["    # released clock gates whose registers came late, taken off their leaf onto a new buffer, and those buffers"]
        block += quoted(sorted(kinds["retapped_gate"]) + sorted(kinds["added_gate_buffer"]), 2)
    if kinds["resized"]:
        block += ["    # released clock cells of the spine's and pclk's trees sized in their places against the change's load"]
        block += quoted(sorted(kinds["resized"]), 4)
    block += ["    # logic of the changed registers in release 1.3, with its repair buffers, removed by the sweep"]
    block += quoted(sorted(kinds["removed"]), 8)
    block += ["]", END]

    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"frozen_except: {args.config} has no block between '{BEGIN}' and '{END}'")
    updated = pattern.sub(lambda match: "\n".join(block), text)
    if args.check:
        if updated != text:
            sys.exit(f"frozen_except: {args.config} does not list the ECO's changes; run make holdoff-except")
        print(f"frozen_except: {args.config} lists the ECO's changes")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"frozen_except: {len(units)} register groups and {len(kinds['removed'])} removed cells in {args.config}")


if __name__ == "__main__":
    main()
