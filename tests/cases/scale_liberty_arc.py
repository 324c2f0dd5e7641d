#!/usr/bin/env python3
"""Bad input for the Liberty comparison: a copy of a timing model with every cell_rise and cell_fall value of
one pin scaled by a factor."""

import re
import sys


def main():
    source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"scale_liberty_arc: no pin {pin} in {source}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]

    def scale(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) * factor:.5f}",
                         match.group(2))
        return match.group(1) + numbers

    scaled, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", scale, block)
    if not count:
        sys.exit(f"scale_liberty_arc: pin {pin} has no cell_rise or cell_fall table")
    with open(target, "w") as handle:
        handle.write(text[:start] + scaled + text[end:])
    print(f"scale_liberty_arc: {count} tables of {pin} scaled by {factor} in {target}")


if __name__ == "__main__":
    main()
