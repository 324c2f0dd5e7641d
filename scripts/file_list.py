#!/usr/bin/env python3
"""File list of a check bench: the kit models' settings first, then the sources given, with absolute paths."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the list and its settings file")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    missing = [source for source in arguments.sources if not os.path.isfile(source)]
    if missing:
        sys.exit(f"FAIL file list: missing {' '.join(missing)}")
    os.makedirs(arguments.out, exist_ok=True)
    settings = os.path.abspath(os.path.join(arguments.out, "kit_settings.v"))
    with open(settings, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        handle.write("`define FUNCTIONAL\n")
        # Flip-flops and latches switch 1 ns after their clock, every other cell at once, so that a zero-delay
        # clock tree can't race the data.
        handle.write("`define UNIT_DELAY #1\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join([settings] + [os.path.abspath(source) for source in arguments.sources]) + "\n")


if __name__ == "__main__":
    main()
