#!/usr/bin/env python3
"""Verdict of a check bench from its simulation log: the bench's own lines under a tag, and its exit status."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--tag", required=True, help="the word that starts the bench's lines, such as SCAN")
    parser.add_argument("--name", required=True, help="the check's name in the verdict")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--structure", help="findings of the netlist trace, whose FAULT lines fail the check")
    arguments = parser.parse_args()

    reasons = []
    figures = []
    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        reasons.append(f"no log ({error.strerror})")
    for line in lines:
        text = line.strip()
        if text.startswith(arguments.tag + " ") or (": " + arguments.tag + " ") in text:
            figures.append(text)
    passed = any(text == f"{arguments.tag} PASS" for text in figures)
    failed = any(f"{arguments.tag} FAIL" in text for text in figures)

    if arguments.structure:
        try:
            with open(arguments.structure) as handle:
                for line in handle.read().splitlines():
                    figures.append(f"{arguments.tag} trace: {line}")
                    if line.startswith("FAULT"):
                        reasons.append(line)
        except OSError as error:
            reasons.append(f"no netlist trace ({error.strerror})")

    if arguments.status != 0:
        reasons.append(f"simulator exit status {arguments.status}")
    if failed:
        reasons.append("the bench reports a failure")
    elif not passed:
        reasons.append("the bench gave no verdict (compile error, crash or time-out)")

    for text in figures:
        print(f"  {text}")
    if reasons:
        print(f"FAIL {arguments.name}: {'; '.join(reasons)}")
        sys.exit(1)
    print(f"PASS {arguments.name}")


if __name__ == "__main__":
    main()
