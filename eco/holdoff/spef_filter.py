#!/usr/bin/env python3
"""Copies a SPEF file without the nets named in a list, one net a line"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.nets) as handle:
        left_out = {line.strip().replace("\\", "") for line in handle if line.strip()}
    names = {}
    dropped = 0
    with open(args.source) as source, open(args.target, "w") as target:
        section = ""
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                word = line.split()[1]
                name = names.get(word, word).replace("\\", "")
                skipping = name in left_out
                dropped += skipping
            elif section == "map" and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if section != "nets":
        sys.exit(f"spef_filter: {args.source} has no net")
    print(f"spef_filter: {dropped} of {len(left_out)} nets left out of {args.target}")


if __name__ == "__main__":
    main()
