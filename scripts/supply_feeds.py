#!/usr/bin/env python3
"""Feed points of each level's supply nets for the sign-off IR check, read from the routed layouts."""

import argparse
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
BEGIN_MARK = "# begin feed points"
END_MARK = "# end feed points"


def fail(message):
    sys.exit(f"supply_feeds: {message}")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    return {
        "path": path,
        "scale": scale,
        "die": [int(value) / scale for value in die.groups()],
        "vias": read_vias(text, path),
        "components": read_components(text, scale),
        "nets": read_special_nets(text, path, scale),
    }


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    return match.group(1)


def read_vias(text, path):
    vias = {}
    for statement in section(text, "VIAS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if not name or not layers:
            fail(f"{path}: via definition not understood: {statement[:80]}")
        vias[name.group(1)] = (layers.group(1), layers.group(2))
    return vias


def read_components(text, scale):
    components = []
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    return components


def read_special_nets(text, path, scale):
    nets = {}
    for statement in section(text, "SPECIALNETS", path).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        if not name:
            fail(f"{path}: special net not understood: {statement[:80]}")
        wires, vias = [], []
        for piece in re.split(r"\+ ROUTED | NEW ", statement)[1:]:
            piece = re.sub(r"\+ (USE|SOURCE|WEIGHT)\b.*$", "", piece).strip()
            words = re.match(r"(\S+) (\d+)(?: \+ SHAPE \S+)? (.*)$", piece)
            if not words:
                fail(f"{path}: wire of {name.group(1)} not understood: {piece[:80]}")
            layer, width, rest = words.group(1), int(words.group(2)) / scale, words.group(3)
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                x = last[0] if x == "*" else int(x) / scale
                y = last[1] if y == "*" else int(y) / scale
                last = (x, y)
                points.append(last)
            tail = re.sub(r"\([^)]*\)", "", rest).split()
            if not points or len(tail) > 1:
                fail(f"{path}: wire of {name.group(1)} not understood: {piece[:80]}")
            if tail:
                vias.append((tail[0], points[-1]))
            elif len(points) == 2:
                wires.append((layer, width, points[0], points[1]))
        nets[name.group(1)] = {"wires": wires, "vias": vias}
    return nets


def supply_nets(layout):
    for net in SUPPLY_NETS:
        if net not in layout["nets"]:
            fail(f"{layout['path']}: no special net {net}")
    return SUPPLY_NETS


def strap_ends(layout, layer):
    """Both ends of every strap of each supply net on the layer, where the chip joins them."""
    feeds = {}
    for net in supply_nets(layout):
        points = []
        for wire_layer, _, start, end in layout["nets"][net]["wires"]:
            if wire_layer == layer:
                points.extend([start, end])
        if not points:
            fail(f"{layout['path']}: {net} has no {layer} strap")
        feeds[net] = points
    return feeds


def to_block(point, origin, size, orient):
    """A point of the top in the coordinates of a block placed at origin."""
    x, y = point[0] - origin[0], point[1] - origin[1]
    width, height = size
    transforms = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
    }
    if orient not in transforms:
        fail(f"orientation {orient} is not handled")
    return transforms[orient]


def on_wire(point, wires, layer):
    for wire_layer, width, start, end in wires:
        if wire_layer != layer:
            continue
        low_x, high_x = sorted((start[0], end[0]))
        low_y, high_y = sorted((start[1], end[1]))
        half = width / 2
        if low_x - half <= point[0] <= high_x + half and low_y - half <= point[1] <= high_y + half:
            return True
    return False


def block_feeds(top, block, master, lower, upper):
    """Vias between the block's top layer and the top's straps over each instance, in the block's coordinates."""
    size = (block["die"][2] - block["die"][0], block["die"][3] - block["die"][1])
    instances = [c for c in top["components"] if c[1] == master]
    if not instances:
        fail(f"{top['path']}: no instance of {master}")
    feeds = {}
    for name, _, x, y, orient in instances:
        feeds[name] = {}
        for net in supply_nets(top):
            points = []
            for via, point in top["nets"][net]["vias"]:
                if top["vias"].get(via) != (lower, upper):
                    continue
                if not (x < point[0] < x + size[0] and y < point[1] < y + size[1]):
                    continue
                local = to_block(point, (x, y), size, orient)
                if not on_wire(local, block["nets"][net]["wires"], lower):
                    fail(f"{name}: {net} via at {point} lands on no {lower} strap of {net} in {block['path']}")
                points.append(local)
            if not points:
                fail(f"{name}: no {lower}-{upper} via of {net}")
            feeds[name][net] = sorted(points)
    return feeds


def toml_lines(feeds, layer, note):
    lines = [BEGIN_MARK, f"# {note}"]
    for net in SUPPLY_NETS:
        lines.append(f"sources.{net} = [")
        for x, y in feeds[net]:
            lines.append(f'    ["{layer}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    lines.append(END_MARK)
    return lines


def write_block(config, lines, check):
    """Writes the list into the configuration, or with check only compares it with the one there."""
    with open(config) as handle:
        text = handle.read().splitlines()
    if BEGIN_MARK not in text or END_MARK not in text:
        fail(f"{config}: no '{BEGIN_MARK}' and '{END_MARK}' lines in its [power] table")
    first, last = text.index(BEGIN_MARK), text.index(END_MARK)
    if check:
        if text[first:last + 1] != lines:
            print(f"FAIL supply feeds: {config} does not hold the feed points of the layouts (make supply-feeds)")
            sys.exit(1)
        print(f"PASS supply feeds: {config}")
        return
    text[first:last + 1] = lines
    with open(config, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"supply_feeds: {config} written")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--block", help="routed DEF of the sector, for its feed points under the top's straps")
    parser.add_argument("--master", default="ctu_sector")
    parser.add_argument("--instance", help="the sector instance whose vias feed the sector's run")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [power] table takes the list")
    parser.add_argument("--check", action="store_true", help="compare with the list in the configuration, write nothing")
    args = parser.parse_args()

    top = read_def(args.top)
    if args.block is None:
        feeds = strap_ends(top, "met5")
        counts = ", ".join(f"{len(feeds[net])} {net}" for net in SUPPLY_NETS)
        note = f"met5 strap ends of the top at its west and east edges ({counts})"
        write_block(args.config, toml_lines(feeds, "met5", note), args.check)
    else:
        block = read_def(args.block)
        every = block_feeds(top, block, args.master, "met4", "met5")
        for name, feeds in every.items():
            counts = ", ".join(f"{len(feeds[net])} {net}" for net in SUPPLY_NETS)
            print(f"{name}: {counts} via4 stacks")
        if args.instance not in every:
            fail(f"--instance must name one of {', '.join(every)}")
        feeds = every[args.instance]
        note = f"via4 of the top's met5 straps over {args.instance}, in the sector's coordinates"
        write_block(args.config, toml_lines(feeds, "met4", note), args.check)


if __name__ == "__main__":
    main()
