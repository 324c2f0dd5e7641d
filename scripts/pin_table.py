#!/usr/bin/env python3
"""Pins of a LEF abstract by edge and layer: a full list, and a summary table by bus for the documents."""

import argparse
import collections
import re
import sys


def read_macro(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        sys.exit(f"pin table: no MACRO {macro} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"pin table: MACRO {macro} has no SIZE")
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, text = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", text)
        use = re.search(r"USE\s+(\w+)", text)
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *map(float, words[1:5])))
        if not direction or not shapes:
            sys.exit(f"pin table: pin {name} has no direction or no shape")
        pins.append((name, direction.group(1), use.group(1) if use else "SIGNAL", shapes))
    if not pins:
        sys.exit(f"pin table: MACRO {macro} has no pins")
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    if x1 <= 0.001:
        return "west", (y1 + y2) / 2
    if x2 >= width - 0.001:
        return "east", (y1 + y2) / 2
    if y1 <= 0.001:
        return "south", (x1 + x2) / 2
    if y2 >= height - 0.001:
        return "north", (x1 + x2) / 2
    return "inside", (y1 + y2) / 2


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--list", required=True, help="every pin, one a line")
    parser.add_argument("--summary", required=True, help="reStructuredText table by bus, edge and layer")
    arguments = parser.parse_args()

    width, height, pins = read_macro(arguments.lef, arguments.macro)
    groups = collections.OrderedDict()
    supplies = collections.OrderedDict()
    with open(arguments.list, "w") as out:
        out.write(f"# pins of {arguments.macro} ({width} x {height} um) from {arguments.lef}, "
                  "written by scripts/pin_table.py\n")
        out.write(f"{'pin':<24} {'dir':<6} {'edge':<6} {'layer':<6} {'x':>9} {'y':>9}\n")
        for name, direction, use, shapes in pins:
            if use in ("POWER", "GROUND"):
                for layer, x1, y1, x2, y2 in shapes:
                    supplies.setdefault((name, layer), []).append((x1, y1, x2, y2))
                continue
            shape = shapes[0]
            edge, position = edge_of(shape, width, height)
            layer, x1, y1, x2, y2 = shape
            out.write(f"{name:<24} {direction.lower():<6} {edge:<6} {layer:<6} {(x1 + x2) / 2:9.3f} {(y1 + y2) / 2:9.3f}\n")
            groups.setdefault((bus_of(name), direction.lower(), edge, layer), []).append(position)

    order = {"south": 0, "west": 1, "east": 2, "north": 3, "inside": 4}
    rows = sorted(groups.items(), key=lambda item: (order[item[0][2]], min(item[1]), item[0][0]))
    with open(arguments.summary, "w") as out:
        out.write(f".. Pins of {arguments.macro} by bus, edge and layer, written by scripts/pin_table.py from its "
                  "LEF abstract.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - pins\n     - dir\n     - edge\n     - layer\n     - count\n     - from (um)\n     - to (um)\n")
        for (bus, direction, edge, layer), positions in rows:
            out.write(f"   * - ``{bus}``\n     - {direction}\n     - {edge}\n     - {layer}\n     - {len(positions)}\n"
                      f"     - {min(positions):.2f}\n     - {max(positions):.2f}\n")
        out.write("\nPositions run along the edge: x on the south and north edges, y on the west and east edges.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - supply\n     - layer\n     - straps\n     - width (um)\n     - pitch (um)\n"
                  "     - first at (um)\n     - extent (um)\n")
        for (name, layer), boxes in supplies.items():
            horizontal = all(x2 - x1 > y2 - y1 for x1, y1, x2, y2 in boxes)
            centres = sorted(((y1 + y2) / 2 if horizontal else (x1 + x2) / 2) for x1, y1, x2, y2 in boxes)
            widths = {round((y2 - y1) if horizontal else (x2 - x1), 3) for x1, y1, x2, y2 in boxes}
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            low = min((x1 if horizontal else y1) for x1, y1, x2, y2 in boxes)
            high = max((x2 if horizontal else y2) for x1, y1, x2, y2 in boxes)
            out.write(f"   * - ``{name}``\n     - {layer}, {'horizontal' if horizontal else 'vertical'}\n"
                      f"     - {len(boxes)}\n     - {', '.join(f'{w:g}' for w in sorted(widths))}\n"
                      f"     - {', '.join(f'{p:g}' for p in sorted(pitches))}\n"
                      f"     - {'y' if horizontal else 'x'} = {centres[0]:.2f}\n"
                      f"     - {'x' if horizontal else 'y'} = {low:.2f} to {high:.2f}\n")
    print(f"pin table: {sum(len(p) for p in groups.values())} signal pins in {len(groups)} groups, "
          f"{len(supplies)} supply layers, in {arguments.list} and {arguments.summary}")


if __name__ == "__main__":
    main()
