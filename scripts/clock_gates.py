#!/usr/bin/env python3
"""Clock gating table of one level: each clock gate, the flops behind it and its duty on the workload.

Reads the level's final netlist (flat structural Verilog) and the activity that the sign-off power check
annotated (activity/activity.tcl of its run: for each pin a toggle rate and the share of time at 1). For
each sdlclkp or dlclkp instance it follows the gated clock through clock buffers and inverters to the flops
and macro clock pins that it reaches, and gives:

- the flops behind it, and their share of all flops of the level;
- the duty: the gated clock's rising edges over the free clock's (toggle rate of GCLK over CLK), which is
  the share of cycles in which the registers behind it are clocked on the workload.

Gates whose names differ only in generate indices are listed as one group. The script stops
with an error if a gate has no activity, if its GCLK reaches nothing, or if a netlist line can't be read.

    clock_gates.py NETLIST ACTIVITY_TCL [--only PATTERN] [--rst]
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sky130_\w+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:] if "module " in text else text
    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        cells.append((master, name, {pin: clean(net) for pin, net in PIN.findall(pins)}))
    if not cells:
        sys.exit(f"clock_gates: no instances read from {path}")
    return cells


def is_gate(master):
    return re.search(r"__s?dlclkp_\d+$", master) is not None


def is_flop(master):
    return re.search(r"__(s?df[a-z]*|edf[a-z]*)_\d+$", master) is not None


def is_clock_buffer(master):
    return re.search(r"__(clkbuf|clkinv|clkdlybuf4s\d+|buf|inv)_\d+$", master) is not None


def activity(path):
    rates = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), start=1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("foreach "):
            break  # the annotation code that follows the table
        match = line_re.match(line)
        if not match:
            sys.exit(f"clock_gates: {path}:{number} is not an activity line")
        rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not rates:
        sys.exit(f"clock_gates: {path} holds no activity")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--only", help="a regular expression that a gate's name must match")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list table")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    rates = activity(args.activity)
    loads = defaultdict(list)
    flops = 0
    for master, name, pins in cells:
        if is_flop(master):
            flops += 1
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK", "Z"):
                loads[net].append((master, name, pin, pins))

    groups = defaultdict(lambda: {"gates": 0, "flops": 0, "macros": 0, "duty": []})
    for master, name, pins in cells:
        if not is_gate(master):
            continue
        if args.only and not re.search(args.only, name):
            continue
        reached_flops = 0
        reached_macros = 0
        todo = [pins["GCLK"]]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for load_master, _, pin, load_pins in loads.get(net, []):
                if is_flop(load_master) and pin == "CLK":
                    reached_flops += 1
                elif is_clock_buffer(load_master) and pin == "A":
                    todo.append(load_pins.get("X", load_pins.get("Y")))
                elif not load_master.startswith("sky130_fd_sc_hd__"):
                    reached_macros += 1
        if reached_flops + reached_macros == 0:
            sys.exit(f"clock_gates: the gate {name} clocks nothing")
        gclk = rates.get(f"{name}.GCLK")
        clk = rates.get(f"{name}.CLK")
        if gclk is None or clk is None or clk[0] <= 0:
            sys.exit(f"clock_gates: no activity for {name}")
        group = re.sub(r"\[\d+\]", "[*]", name)
        entry = groups[group]
        entry["gates"] += 1
        entry["flops"] += reached_flops
        entry["macros"] += reached_macros
        entry["duty"].append(gclk[0] / clk[0])

    if not groups:
        sys.exit("clock_gates: no clock gate matched")
    total_gated = sum(entry["flops"] for entry in groups.values())
    rows = []
    for group, entry in sorted(groups.items()):
        duty = entry["duty"]
        rows.append((group, entry["gates"], entry["flops"], entry["macros"], 100.0 * entry["flops"] / flops,
                     100.0 * min(duty), 100.0 * sum(duty) / len(duty), 100.0 * max(duty)))
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - gates\n     - count\n     - flops\n     - macro pins\n     - share of flops\n"
              "     - duty (least, mean, most)")
        for group, gates, reached, macros, share, low, mean, high in rows:
            print(f"   * - ``{group}``\n     - {gates}\n     - {reached}\n     - {macros}\n     - {share:.1f}%\n"
                  f"     - {low:.2f}%, {mean:.2f}%, {high:.2f}%")
        print(f"   * - all\n     - {sum(r[1] for r in rows)}\n     - {total_gated}\n     - {sum(r[3] for r in rows)}\n"
              f"     - {100.0 * total_gated / flops:.1f}%\n     - of {flops} flops")
    else:
        print(f"{'gates':60s} {'n':>3s} {'flops':>6s} {'macro':>5s} {'share':>6s} {'duty min/mean/max %':>22s}")
        for group, gates, reached, macros, share, low, mean, high in rows:
            print(f"{group:60s} {gates:3d} {reached:6d} {macros:5d} {share:5.1f}% {low:6.2f} {mean:6.2f} {high:6.2f}")
        print(f"{'all':60s} {sum(r[1] for r in rows):3d} {total_gated:6d} {sum(r[3] for r in rows):5d} "
              f"{100.0 * total_gated / flops:5.1f}% of {flops} flops")


if __name__ == "__main__":
    main()
