#!/usr/bin/env python3
"""Average current density of the power grid against the technology LEF's limits, from sign-off's IR currents."""

import argparse
import csv
import math
import os
import re
import sys

from supply_feeds import read_def, to_block

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.002
BUCKET = 50.0
VIA_BUCKET = 5.0
BOLTZMANN_EV = 8.617e-5


class CheckError(Exception):
    pass


# Technology LEF
# Layers in stack order, each with its type, its average limit (mA per um or per cut) and the junction
# temperature that the comment beside the limit gives.
def read_tech_lef(path):
    layers, order, current = {}, [], None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = words[1]
                layers[current] = {"type": None, "limit": None, "tj": None}
                order.append(current)
            elif current and words[:2] == ["END", current]:
                current = None
            elif current and words[0] == "TYPE":
                layers[current]["type"] = words[1]
            elif current and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                value = re.match(r"\s*DCCURRENTDENSITY AVERAGE ([0-9.]+) ;", line)
                if not value:
                    raise CheckError(f"{path}: a DCCURRENTDENSITY line not understood: {line.strip()}")
                layers[current]["limit"] = float(value.group(1))
                temperature = re.search(r"Tj = (-?[0-9.]+) ?o?C", line)
                if temperature:
                    layers[current]["tj"] = float(temperature.group(1))
    if not order:
        raise CheckError(f"{path}: no layers")
    return layers, order


def cut_between(layers, order, lower, upper):
    for name in (lower, upper):
        if name not in layers or layers[name]["type"] != "ROUTING":
            raise CheckError(f"layer {name} is not a routing layer of the technology LEF")
    low, high = order.index(lower), order.index(upper)
    cuts = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
    if high < low or len(cuts) != 1:
        raise CheckError(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


# Macro supply pins
def read_macro_pins(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
            if not size:
                raise CheckError(f"{path}: {name} has no SIZE")
            origin = re.search(r"ORIGIN (\S+) (\S+) ;", body)
            if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
                raise CheckError(f"{path}: {name} has an ORIGIN away from 0 0")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                rects, layer = [], None
                for words in (line.split() for line in pin.group(2).splitlines()):
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        rects.append((layer, *map(float, words[1:5])))
                pins[pin.group(1)] = rects
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
        if name is None:
            raise CheckError(f"{path}: no MACRO")
    return macros


# Shapes of one supply net: wires and macro pins as rectangles, vias as cut counts by place
class NetShapes:
    def __init__(self, layout, macros, net, layers):
        self.buckets = {}
        self.vias = {}
        if net not in layout["nets"]:
            raise CheckError(f"{layout['path']}: no special net {net}")
        for layer, width, start, end in layout["nets"][net]["wires"]:
            half = width / 2
            self.add(layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                     max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        for via, point in layout["nets"][net]["vias"]:
            if via not in layout["via_cuts"]:
                raise CheckError(f"{layout['path']}: via {via} has no cut count")
            lower, upper = layout["vias"][via]
            key = (lower, upper, int(point[0] // VIA_BUCKET), int(point[1] // VIA_BUCKET))
            self.vias.setdefault(key, []).append((point, layout["via_cuts"][via]))
        for name, master, x, y, orient in layout["components"]:
            if master not in macros:
                continue
            size = macros[master]["size"]
            for pin, rects in macros[master]["pins"].items():
                if pin not in net_pins(layout, net):
                    continue
                for layer, x1, y1, x2, y2 in rects:
                    if layer not in layers:
                        continue
                    corner1 = to_block((x1, y1), (0, 0), size, orient)
                    corner2 = to_block((x2, y2), (0, 0), size, orient)
                    self.add(layer, x + min(corner1[0], corner2[0]), y + min(corner1[1], corner2[1]),
                             x + max(corner1[0], corner2[0]), y + max(corner1[1], corner2[1]))

    def add(self, layer, x1, y1, x2, y2):
        for column in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
            for row in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                self.buckets.setdefault((layer, column, row), []).append((x1, y1, x2, y2))

    def width(self, layer, start, end):
        """Narrowest shape that holds the whole segment, measured across the segment."""
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        key = (layer, int(middle[0] // BUCKET), int(middle[1] // BUCKET))
        widths = []
        for x1, y1, x2, y2 in self.buckets.get(key, []):
            inside = all(x1 - TOLERANCE <= point[0] <= x2 + TOLERANCE and y1 - TOLERANCE <= point[1] <= y2 + TOLERANCE
                         for point in (start, end))
            if not inside:
                continue
            if abs(start[1] - end[1]) <= TOLERANCE and abs(start[0] - end[0]) > TOLERANCE:
                widths.append(y2 - y1)
            elif abs(start[0] - end[0]) <= TOLERANCE and abs(start[1] - end[1]) > TOLERANCE:
                widths.append(x2 - x1)
            else:
                widths.append(min(x2 - x1, y2 - y1))
        return min(widths) if widths else None

    def cuts(self, lower, upper, start, end):
        """Cuts of the via that the segment stands for. The analysis puts a via's nodes on the nearest grid
        nodes of its two layers, so the via sits at the x of one node and the y of the same or the other."""
        for point in {start, end, (start[0], end[1]), (end[0], start[1])}:
            key = (lower, upper, int(point[0] // VIA_BUCKET), int(point[1] // VIA_BUCKET))
            for place, cuts in self.vias.get(key, []):
                if math.dist(place, point) <= TOLERANCE:
                    return cuts
        return None


def net_pins(layout, net):
    return layout["net_pins"].get(net, set())


def read_layout(path):
    layout = read_def(path)
    with open(path) as handle:
        text = handle.read()
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S).group(1)
    layout["via_cuts"] = {}
    for statement in vias.split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        if "+ VIARULE" not in statement:
            raise CheckError(f"{path}: via {name.group(1)} is not a generated via, so its cuts are not counted")
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        layout["via_cuts"][name.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    layout["net_pins"] = {}
    for statement in special.split(";"):
        net = re.match(r"\s*- (\S+)((?: \( [^)]* \))*)", " ".join(statement.split()))
        if net:
            layout["net_pins"][net.group(1)] = set(re.findall(r"\( \* (\S+) \)", net.group(2)))
    return layout


# Segment currents written by the IR check
def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    segments = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                amperes = float(row[6])
            except ValueError:
                raise CheckError(f"{path}:{number}: line not understood: {','.join(row)}")
            segments.append((row[0], start, row[3], end, amperes, number))
    if not segments:
        raise CheckError(f"{path}: no segments")
    return segments


def black_derate(tj_lef, temperature, activation_ev, exponent):
    """Factor on the current limit that keeps the lifetime of Black's equation from tj_lef at temperature."""
    hot, rated = temperature + 273.15, tj_lef + 273.15
    return math.exp(activation_ev / (exponent * BOLTZMANN_EV) * (1 / hot - 1 / rated))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF with the DCCURRENTDENSITY limits")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that sign-off read")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs of the macros whose supply pins carry current")
    parser.add_argument("--ir", required=True, help="ir folder of the sign-off run")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--temperature", type=float, default=100.0, help="junction temperature of the slow corner")
    parser.add_argument("--activation-ev", type=float, default=0.9)
    parser.add_argument("--exponent", type=float, default=2.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        layers, order = read_tech_lef(args.lef)
        rated = {layers[name]["tj"] for name in order if layers[name]["limit"] is not None}
        if len(rated) != 1 or None in rated:
            raise CheckError(f"{args.lef}: the limits do not state one temperature (Tj = ... C): {sorted(map(str, rated))}")
        tj_lef = rated.pop()
        derate = black_derate(tj_lef, args.temperature, args.activation_ev, args.exponent)
        layout = read_layout(args.def_file)
        macros = read_macro_pins(args.macro_lef)

        lines.append(f"current density {args.level}: average currents of sign-off's IR run ({args.ir}) at the workload power")
        lines.append(f"limits: DCCURRENTDENSITY AVERAGE of {args.lef}, rated at Tj = {tj_lef:g} C")
        lines.append(f"derate: {derate:.3f} to {args.temperature:g} C by Black's equation "
                     f"(activation energy {args.activation_ev:g} eV, current exponent {args.exponent:g})")
        lines.append("")
        lines.append(f"{'net':5} {'layer':6} {'kind':5} {'segments':>8} {'worst':>9} {'limit':>8} {'use %':>7}  unit     worst at")

        misses = []
        for net in args.nets:
            shapes = NetShapes(layout, macros, net, layers)
            worst = {}
            for layer0, start, layer1, end, amperes, number in read_currents(os.path.join(args.ir, f"{net}.current.csv")):
                milliamps = abs(amperes) * 1000
                if layer0 == layer1:
                    layer, kind = layer0, "wire"
                    if layer not in layers or layers[layer]["type"] != "ROUTING":
                        raise CheckError(f"{net}.current.csv:{number}: unknown routing layer {layer}")
                    width = shapes.width(layer, start, end)
                    if width is None:
                        raise CheckError(f"{net}.current.csv:{number}: {layer} segment {start} to {end} lies on no "
                                         f"wire or macro pin of {net}")
                    density, unit = milliamps / width, "mA/um"
                else:
                    lower, upper = sorted((layer0, layer1), key=lambda name: order.index(name) if name in order else -1)
                    layer, kind = cut_between(layers, order, lower, upper), "via"
                    cuts = shapes.cuts(lower, upper, start, end)
                    if cuts is None:
                        raise CheckError(f"{net}.current.csv:{number}: no {lower}-{upper} via of {net} at {start}")
                    density, unit = milliamps / cuts, "mA/cut"
                if layers[layer]["limit"] is None:
                    raise CheckError(f"{args.lef}: layer {layer} has no DCCURRENTDENSITY AVERAGE")
                entry = worst.setdefault(layer, [kind, 0, 0.0, None, unit])
                entry[1] += 1
                if density >= entry[2]:
                    entry[2], entry[3] = density, start
            for layer in sorted(worst, key=order.index):
                kind, count, density, place, unit = worst[layer]
                limit = layers[layer]["limit"] * derate
                use = 100 * density / limit
                lines.append(f"{net:5} {layer:6} {kind:5} {count:8d} {density:9.4f} {limit:8.3f} {use:7.1f}  "
                             f"{unit:7}  ({place[0]:.2f}, {place[1]:.2f})")
                if density > limit:
                    misses.append(f"{net} {layer}")
        lines.append("")
        if misses:
            lines.append(f"FAIL current density {args.level}: over the limit on {', '.join(misses)}")
        else:
            lines.append(f"PASS current density {args.level}")
    except (CheckError, OSError) as error:
        lines.append(f"FAIL current density {args.level}: {error}")
        misses = True

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
