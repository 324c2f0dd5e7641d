#!/usr/bin/env python3
"""Bad input for the four-state reset check: a copy of the sector netlist in which the register behind an
output port (mrg_valid unless named) has its reset pin tied inactive."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import read_modules  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "mrg_valid"
module = read_modules(source)["ctu_sector"]
drivers = {}
for master, name, pins in module.instances:
    for pin in ("X", "Y", "Q"):
        if pin in pins:
            drivers[pins[pin]] = (master, name, pins)
net = port
for step in range(20):
    master, name, pins = drivers[net]
    if "RESET_B" in pins:
        break
    if not re.search(r"__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_\d+$", master):
        sys.exit(f"{source}: {port} is driven through {master} {name}, not from a register")
    net = pins["A"]
else:
    sys.exit(f"{source}: no register found behind {port}")

with open(source) as handle:
    text = handle.read()
start = text.index(f" {name} (") if not name.startswith("\\") else text.index(f" {name} ")
end = text.index(";", start)
statement = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
with open(target, "w") as handle:
    handle.write(text[:start] + statement + text[end:])
print(f"unreset_control: {name} behind {port} has no reset in {target}")
