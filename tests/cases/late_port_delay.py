#!/usr/bin/env python3
"""Bad input for the chip constraints' comparison: a copy of a plain SDC with one port delay moved, on every
set_input_delay or set_output_delay line of the given side whose ports include the pattern."""

import re
import sys


def main():
    source, target, command, side, pattern, shift = sys.argv[1:7]
    delay = re.compile(rf"^({command} -clock \S+ -{side} )(-?\d+\.?\d*)( .*)$")
    count = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            match = delay.match(line)
            if match and pattern in match.group(3).split(";#")[0]:
                line = f"{match.group(1)}{float(match.group(2)) + float(shift):.3f}{match.group(3)}\n"
                count += 1
            lines.append(line)
    if not count:
        sys.exit(f"late_port_delay: no {command} -{side} line on {pattern} in {source}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"late_port_delay: {count} {command} -{side} lines on {pattern} moved by {shift} ns in {target}")


if __name__ == "__main__":
    main()
