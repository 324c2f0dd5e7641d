#!/usr/bin/env python3
"""RMS current of the top's clock trunk nets against the technology LEF's ACCURRENTDENSITY RMS limits."""

import argparse
import math
import re
import sys

SUPPLY_VOLTS = {"ss": 1.60, "tt": 1.80, "ff": 1.95}


class CheckError(Exception):
    pass


def read_tech_lef(path):
    layers, current = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2 and current is None:
                current = words[1]
                layers[current] = {"width": None, "rms": None}
            elif current and words[:2] == ["END", current]:
                current = None
            elif current and words[:1] == ["WIDTH"] and layers[current]["width"] is None:
                layers[current]["width"] = float(words[1])
            elif current and words[:2] == ["ACCURRENTDENSITY", "RMS"]:
                layers[current]["rms"] = float(words[2])
    return layers


def read_table(path):
    header, rows = None, []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if header is None:
                header = words
                if header != ["net", "driver", "cell", "total_pf", "wire_pf", "slew_rise_ns", "slew_fall_ns"]:
                    raise CheckError(f"{path}: unexpected header {line.strip()}")
                continue
            try:
                rows.append({"net": words[0], "driver": words[1], "cell": words[2],
                             "total_pf": float(words[3]), "wire_pf": float(words[4]),
                             "rise_ns": float(words[5]), "fall_ns": float(words[6])})
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    if not rows:
        raise CheckError(f"{path}: no nets")
    return rows


def read_period(path):
    with open(path) as handle:
        match = re.search(r"period ([0-9.]+) ns", handle.readline())
    if not match:
        raise CheckError(f"{path}: no clock period in its first line")
    return float(match.group(1))


# Routed layers of each clock net and their widths, from the DEF's NETS and NONDEFAULTRULES
def read_net_layers(path, names, tech):
    with open(path) as handle:
        text = handle.read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for rule in (section.group(1).split(";") if section else []):
        name = re.search(r"- (\S+)", rule)
        if name:
            rules[name.group(1)] = {layer: int(width) / scale
                                    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    found = {}
    for statement in nets.split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name or name.group(1) not in names:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        widths = rules.get(rule.group(1), {}) if rule else {}
        lengths = {}
        for piece in re.split(r"\+ ROUTED |\+ FIXED | NEW ", statement)[1:]:
            words = piece.split()
            layer = words[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece)
            length, last = 0.0, None
            for x, y in points:
                x = last[0] if x == "*" else int(x) / scale
                y = last[1] if y == "*" else int(y) / scale
                if last:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            entry = lengths.setdefault(layer, [0.0, widths.get(layer, tech.get(layer, {}).get("width"))])
            entry[0] += length
        found[name.group(1)] = lengths
    missing = sorted(set(names) - set(found))
    if missing:
        raise CheckError(f"{path}: no routed net {', '.join(missing)}")
    return found


def rms_current_ma(capacitance_pf, volts, frequency_hz, rise_ns, fall_ns):
    """Two triangular pulses a cycle, each carrying the charge C V in one slew."""
    charge = capacitance_pf * 1e-12 * volts
    return 1e3 * charge * math.sqrt(4 * frequency_hz / 3 * (1 / (rise_ns * 1e-9) + 1 / (fall_ns * 1e-9)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", nargs="+", required=True, help="clock_nets_CORNER.txt from clock_nets.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, misses, unjudged = [], [], set()
    try:
        tech = read_tech_lef(args.lef)
        lines.append("RMS current of the H-tree and the spine trunk at trig_clk, against ACCURRENTDENSITY RMS of")
        lines.append(f"{args.lef}. I_rms = C V sqrt(4 f / 3 (1 / t_rise + 1 / t_fall)): each edge moves C V")
        lines.append("as a triangle one slew long. The whole driver current is taken through the narrowest wire of")
        lines.append("each layer of the net, which holds only for the wire next to the driver.")
        for table in args.tables:
            corner = re.search(r"_(ss|tt|ff)\.txt$", table)
            if not corner:
                raise CheckError(f"{table}: no corner in its name")
            volts = SUPPLY_VOLTS[corner.group(1)]
            period = read_period(table)
            rows = read_table(table)
            layers = read_net_layers(args.def_file, {row["net"] for row in rows}, tech)
            lines.append("")
            lines.append(f"corner {corner.group(1)}: {volts} V, {1e3 / period:.2f} MHz")
            lines.append(f"{'net':34} {'C pF':>7} {'slew ns':>8} {'I_avg mA':>9} {'I_rms mA':>9} {'layer':6} "
                         f"{'width':>6} {'length':>7} {'mA/um':>7} {'limit':>6} {'use %':>6}")
            for row in rows:
                average = row["total_pf"] * 1e-12 * volts * 1e12 / period
                rms = rms_current_ma(row["total_pf"], volts, 1e9 / period, row["rise_ns"], row["fall_ns"])
                slew = min(row["rise_ns"], row["fall_ns"])
                for layer, (length, width) in sorted(layers[row["net"]].items()):
                    if layer not in tech or width is None:
                        raise CheckError(f"{row['net']}: layer {layer} has no width in the technology LEF")
                    density = rms / width
                    if tech[layer]["rms"] is None:
                        unjudged.add(layer)
                        lines.append(f"{row['net']:34} {row['total_pf']:7.4f} {slew:8.3f} {average:9.3f} {rms:9.3f} "
                                     f"{layer:6} {width:6.2f} {length:7.1f} {density:7.3f} {'none':>6} {'-':>6}")
                        continue
                    use = 100 * density / tech[layer]["rms"]
                    lines.append(f"{row['net']:34} {row['total_pf']:7.4f} {slew:8.3f} {average:9.3f} {rms:9.3f} "
                                 f"{layer:6} {width:6.2f} {length:7.1f} {density:7.3f} {tech[layer]['rms']:6.2f} {use:6.1f}")
                    if density > tech[layer]["rms"]:
                        misses.append(f"{row['net']} {layer} {corner.group(1)}")
        lines.append("")
        if unjudged:
            lines.append(f"note: {', '.join(sorted(unjudged))} has no ACCURRENTDENSITY RMS in the LEF and is not judged")
        if misses:
            shown = ", ".join(misses[:4]) + (", ..." if len(misses) > 4 else "")
            lines.append(f"FAIL clock RMS current: {len(misses)} wires over the limit ({shown})")
        else:
            lines.append("PASS clock RMS current")
    except (CheckError, OSError, KeyError) as error:
        lines.append(f"FAIL clock RMS current: {error}")
        misses.append("error")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
