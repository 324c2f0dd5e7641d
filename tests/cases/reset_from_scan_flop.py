#!/usr/bin/env python3
"""Bad input for the scan shift test: a copy of the sector netlist in which one branch of the reset tree is
driven by a scan flop, so that shifting through that flop resets the registers on the branch."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
branches = re.findall(r"\.RESET_B\(([^()]*?)\s*\)", text)
if not branches:
    sys.exit(f"{source}: no reset pin")
branch = max(set(branches), key=branches.count)
flop_output = None
for statement in re.finditer(r"sky130_fd_sc_hd__sdf\w+\s+\S+\s*\(([^;]*)\)\s*;", text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", statement.group(1)))
    if "Q" in pins and "SCD" in pins and pins.get("RESET_B") != branch:
        flop_output = pins["Q"].strip()
        break
if flop_output is None:
    sys.exit(f"{source}: no scan flop off the branch {branch}")
pattern = re.compile(r"\.RESET_B\(" + re.escape(branch) + r"\s*\)")
changed = len(pattern.findall(text))
text = pattern.sub(lambda match: f".RESET_B({flop_output} )", text)
with open(target, "w") as handle:
    handle.write(text)
print(f"reset_from_scan_flop: {changed} reset pins of {branch} now on {flop_output} in {target}")
