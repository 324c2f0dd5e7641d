#!/usr/bin/env python3
"""Bad input for the Liberty comparison: a copy of a timing model with an offset in ns added to every delay
and check value of one pin (cell_rise, cell_fall, rise_constraint and fall_constraint)."""

import re
import sys


def main():
    source, target, pin, offset = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"offset_liberty_arc: no pin {pin} in {source}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]

    def shift(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + offset:.5f}",
                         match.group(2))
        return match.group(1) + numbers

    table = r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values\()([^;]*)"
    shifted, count = re.subn(table, shift, block)
    if not count:
        sys.exit(f"offset_liberty_arc: pin {pin} has no delay or check table")
    with open(target, "w") as handle:
        handle.write(text[:start] + shifted + text[end:])
    print(f"offset_liberty_arc: {count} tables of {pin} moved by {offset} ns in {target}")


if __name__ == "__main__":
    main()
