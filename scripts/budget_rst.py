#!/usr/bin/env python3
"""Port budgets and clocks of a level as reStructuredText tables, from its sign-off configuration."""

import argparse
import sys
import tomllib


def read_config(path):
    """The configuration with its included files, each as a dictionary, the including file first."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    found = [(path, config)]
    for name in included:
        found += read_config(name)
    return found


def delay_pair(entry, key):
    if key not in entry:
        return ""
    pair = entry[key]
    if len(pair) != 2:
        sys.exit(f"budget table: {entry['name']}: {key} is not a [min, max] pair")
    return f"{pair[0]:g} to {pair[1]:g}"


def table(out, header, rows):
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        out.write(f"   * - {row[0]}\n")
        for cell in row[1:]:
            out.write(f"     - {cell}\n" if cell != "" else "     -\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="signoff/LEVEL.toml")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    files = read_config(arguments.config)
    modes = [mode["name"] for path, config in files for mode in config.get("mode", [])]
    ports = []
    clocks = []
    for path, config in files:
        timing = config.get("timing", {})
        for entry in timing.get("port", []):
            ports.append((path, entry))
        for entry in timing.get("clock", []):
            clocks.append((path, entry))
    if not ports:
        sys.exit(f"budget table: no [[timing.port]] in {arguments.config} or its includes")
    level = arguments.config.rsplit("/", 1)[-1].removesuffix(".toml")

    with open(arguments.out, "w") as out:
        title = f"Port budgets of {level}"
        out.write(f"{title}\n{'=' * len(title)}\n\n")
        out.write(f"Written by scripts/budget_rst.py from {', '.join(path for path, config in files)}.\n\n")
        out.write("Delays are in ns outside the level. Where the reference is the mean, they count from the mean\n"
                  "clock arrival at the level's own registers, otherwise from the clock's edge at its pin.\n\n")
        if clocks:
            table(out, ["clock", "modes", "period (ns)", "uncertainty, hold and setup (ns)"],
                  [[f"``{entry['name']}``", ", ".join(entry.get("modes", modes)), f"{entry['period_ns']:g}",
                    ", ".join(f"{value:g}" for value in entry.get("uncertainty_ns", []))]
                   for path, entry in clocks])
        table(out, ["ports", "modes", "input delay (ns)", "output delay (ns)", "driver", "load (fF)", "reference"],
              [[f"``{entry['name']}``", ", ".join(entry.get("modes", modes)), delay_pair(entry, "input_ns"),
                delay_pair(entry, "output_ns"), entry.get("driver", "").removeprefix("sky130_fd_sc_hd__"),
                f"{entry['load_ff']:g}" if "load_ff" in entry else "", entry.get("against", "clock pin")
                if ("input_ns" in entry or "output_ns" in entry) else ""]
               for path, entry in ports])
    print(f"budget table: {len(ports)} port entries and {len(clocks)} clocks of {level} in {arguments.out}")


if __name__ == "__main__":
    main()
