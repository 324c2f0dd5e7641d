#!/usr/bin/env python3
"""Wire length by layer, capacitance and coupling neighbours of named nets, from a routed DEF and its SPEF."""
import argparse
import re
import sys
from collections import defaultdict


def plain(name):
    return name.replace("\\", "")


def read_def(path, wanted):
    lengths = {}
    drivers = {}
    scale = 1000.0
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        scale = float(match.group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for block in text[start:end].split("\n    - ")[1:]:
        name = plain(block.split(None, 1)[0])
        if wanted is not None and name not in wanted:
            continue
        layers = defaultdict(float)
        for statement in re.finditer(r"(?:ROUTED|NEW) (\w+) ([^\n]*)", block):
            layer = statement.group(1)
            if "RECT" in statement.group(2):
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.group(2))
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    layers[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
        lengths[name] = dict(layers)
    return lengths


def read_spef(path, wanted):
    """Each net's wire capacitance, driver and, for the wanted nets, coupling by neighbouring net."""
    names = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines) and not lines[index].startswith("*NAME_MAP"):
        index += 1
    index += 1
    while index < len(lines) and lines[index].startswith("*"):
        key, value = lines[index].split(None, 1)
        names[key] = plain(value)
        index += 1

    def node_name(token):
        base, _, pin = token.partition(":")
        base = names.get(base, plain(base))
        return f"{base}:{pin}" if pin else base

    nets = {}
    pin_net = {}
    pending = {}
    current = None
    section = None
    for line in lines[index:]:
        if line.startswith("*D_NET"):
            fields = line.split()
            name = node_name(fields[1])
            current = {"total": float(fields[2]), "ground": 0.0, "coupling": defaultdict(float), "driver": ""}
            nets[name] = current
            pending[name] = []
            section = None
        elif current is None:
            continue
        elif line.startswith(("*CONN", "*CAP", "*RES")):
            section = line.strip()
        elif line.startswith("*END"):
            current = None
        elif section == "*CONN" and line.startswith(("*I", "*P")):
            fields = line.split()
            pin = node_name(fields[1])
            pin_net[pin] = name
            if fields[2] == "O" and fields[0] == "*I":
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                current["driver"] = f"{pin} {cell}"
        elif section == "*CAP":
            fields = line.split()
            if len(fields) == 3:
                current["ground"] += float(fields[2])
            elif len(fields) == 4 and name in wanted:
                pending[name].append((node_name(fields[1]), node_name(fields[2]), float(fields[3])))

    def owner(node):
        if node in pin_net:
            return pin_net[node]
        return node.split(":")[0]

    for name in wanted:
        for first, second, value in pending.get(name, []):
            other = owner(second) if owner(first) == name else owner(first)
            nets[name]["coupling"][other] += value
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--neighbours", type=int, default=4)
    parser.add_argument("--long", type=float, default=0.0, help="also count the nets over this length by driver size")
    parser.add_argument("nets", nargs="*")
    args = parser.parse_args()
    wanted = set(plain(net) for net in args.nets)
    parasitics = read_spef(args.spef, wanted)
    missing = wanted - set(parasitics)
    if missing:
        print(f"FAIL crosstalk_nets: no parasitics for {sorted(missing)}")
        sys.exit(1)
    neighbours = set()
    for name in wanted:
        ranked = sorted(parasitics[name]["coupling"].items(), key=lambda item: -item[1])
        neighbours.update(other for other, _ in ranked[:args.neighbours])
    lengths = read_def(args.def_file, wanted | neighbours)
    for name in args.nets:
        name = plain(name)
        net = parasitics[name]
        coupled = sum(net["coupling"].values())
        layers = lengths.get(name, {})
        wire = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items()) if length > 0)
        print(f"net {name}: driver {net['driver']}, wire {sum(layers.values()):.0f} um ({wire}), "
              f"{1000 * net['total']:.1f} fF of wire, {1000 * coupled:.1f} fF coupled "
              f"({100 * coupled / net['total'] if net['total'] else 0:.0f}%)")
        ranked = sorted(net["coupling"].items(), key=lambda item: -item[1])
        for other, value in ranked[:args.neighbours]:
            other_layers = lengths.get(other, {})
            driver = parasitics.get(other, {}).get("driver", "")
            print(f"    neighbour {other}: {1000 * value:.1f} fF, wire {sum(other_layers.values()):.0f} um, driver {driver}")

    if args.long > 0:
        count_long_nets(args.def_file, parasitics, args.long)


def count_long_nets(def_file, parasitics, limit):
    lengths = read_def(def_file, None)
    counts = defaultdict(lambda: [0, 0.0, 0.0])
    for name, layers in lengths.items():
        length = sum(layers.values())
        net = parasitics.get(name)
        if length < limit or net is None or not net["driver"]:
            continue
        match = re.search(r"_(\d+)$", net["driver"].split()[-1])
        size = f"size {match.group(1)}" if match else "other"
        counts[size][0] += 1
        counts[size][1] += length
        counts[size][2] += 1 - net["ground"] / net["total"] if net["total"] else 0
    for size, (number, length, share) in sorted(counts.items(), key=lambda item: int(item[0].split()[-1]) if item[0] != "other" else 99):
        print(f"nets over {limit:.0f} um driven by {size}: {number}, {length / number:.0f} um on average, "
              f"{100 * share / number:.0f}% of their capacitance coupled")


if __name__ == "__main__":
    main()
