#!/usr/bin/env python3
"""Bad input for the scan shift test: a copy of a layout netlist whose chain is cut at one scan flop's SCD."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
inputs = list(re.finditer(r"\.SCD\(([^()]*?)\s*\)", text))
if len(inputs) < 1000:
    sys.exit(f"{source}: only {len(inputs)} scan inputs")
cut = inputs[999]
with open(target, "w") as handle:
    handle.write(text[:cut.start()] + ".SCD(1'b0)" + text[cut.end():])
print(f"break_scan_chain: the 1000th SCD, on {cut.group(1).strip()}, tied low in {target}")
