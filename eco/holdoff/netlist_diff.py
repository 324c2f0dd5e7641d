#!/usr/bin/env python3
"""Registers and logic that the changed top adds to the released one, as a patch for the ECO stage"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import read_lef_macros, read_modules, run_check  # noqa: E402

CELL_PREFIX = "sky130_fd_sc_hd__"
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
# Pins of a new register that join an existing tree (clock, reset) and are never copied as logic
TREE_PINS = CLOCK_PINS | {"RESET_B", "SET_B"}


def plain(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def register_base(name):
    """A register's name as the RTL gives it, without the suffix that synthesis adds for its kind."""
    return name.split("$", 1)[0]


class Design:
    """One flat netlist: its cells, the driver and loads of each net, and its ports."""

    def __init__(self, path, macros, top):
        module = read_modules(path)[top]
        self.macros = macros
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = set()
        for name, kind in module.ports.items():
            bits = module.bits(name)
            for bit in bits:
                if kind == "input":
                    self.driver[bit] = ("", bit)
                else:
                    self.outputs.add(bit)
                    self.loads[bit].append(("", bit))
        for master, name, connections in module.instances:
            name = plain(name)
            if master not in macros:
                raise ValueError(f"{path}: {name} is a {master}, which no LEF describes")
            pins = {}
            for pin, expression in connections.items():
                bits = module.bits(expression)
                if len(bits) == 1 and pin in macros[master]["pins"]:
                    pins[pin] = plain(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in macros[master]["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_base(name): name for name in self.cells if self.is_sequential(name)}

    def master(self, cell):
        return self.cells[cell][0]

    def is_macro(self, cell):
        return not self.master(cell).startswith(CELL_PREFIX)

    def is_sequential(self, cell):
        return not self.is_macro(cell) and bool(CLOCK_PINS & self.macros[self.master(cell)]["pins"])

    def is_logic(self, cell):
        return cell != "" and not self.is_macro(cell) and not self.is_sequential(cell)

    def inputs(self, cell):
        master, pins = self.cells[cell]
        return {pin: net for pin, net in pins.items() if pin not in self.macros[master]["outputs"]}

    def outputs_of(self, cell):
        master, pins = self.cells[cell]
        return {pin: net for pin, net in pins.items() if pin in self.macros[master]["outputs"]}


def cone(design, net, cells):
    """Adds the logic cells behind net, up to registers, macros and ports, to cells."""
    stack = [net]
    while stack:
        net = stack.pop()
        if net not in design.driver:
            raise ValueError(f"net {net} has no driver")
        cell, _ = design.driver[net]
        if not design.is_logic(cell) or cell in cells:
            continue
        cells.add(cell)
        stack.extend(design.inputs(cell).values())


def reaches(design, net, targets, memo):
    """True where the logic behind net reads a register of targets."""
    if net in memo:
        return memo[net]
    memo[net] = False
    cell, _ = design.driver.get(net, ("", ""))
    if cell == "":
        found = False
    elif design.is_logic(cell):
        found = any(reaches(design, source, targets, memo) for source in design.inputs(cell).values())
    else:
        found = design.is_sequential(cell) and register_base(cell) in targets
    memo[net] = found
    return found


def layout_positions(path):
    positions = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.match(line)
                if found:
                    positions[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    if not positions:
        raise ValueError(f"{path}: no placed component")
    return positions


def sweep(layout, removed_loads):
    """Cells of the released layout that drive nothing once removed_loads are gone, and the nets that survive
    with fewer loads. Antenna diodes on a dead net go with it; registers and macros always stay."""
    gone_loads = set(removed_loads)
    dead = set()
    touched = {layout.cells[cell][1][pin] for cell, pin in removed_loads}
    queue = list(touched)
    while queue:
        net = queue.pop()
        loads = [(cell, pin) for cell, pin in layout.loads[net]
                 if (cell, pin) not in gone_loads and cell not in dead]
        if any(cell == "" or "diode" not in layout.master(cell) for cell, pin in loads):
            continue
        cell, _ = layout.driver.get(net, ("", ""))
        if not layout.is_logic(cell) or cell in dead:
            continue
        if any(other != net and any(load[0] not in dead for load in layout.loads[other])
               for other in layout.outputs_of(cell).values()):
            continue
        dead.add(cell)
        dead.update(load[0] for load in loads)
        for source in layout.inputs(cell).values():
            touched.add(source)
            queue.append(source)
    survivors = set()
    for net in touched:
        cell, _ = layout.driver.get(net, ("", ""))
        if cell not in dead and any(load[0] not in dead and load not in gone_loads for load in layout.loads[net]):
            survivors.add(net)
    return dead, survivors


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released top")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed top")
    parser.add_argument("--layout", required=True, help="netlist of the released routed top")
    parser.add_argument("--layout-def", required=True, help="DEF of the released routed top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--top", default="ctu_top")
    parser.add_argument("--patch", required=True, help="Tcl patch for the ECO stage")
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    released = Design(args.released, macros, args.top)
    changed = Design(args.changed, macros, args.top)

    # Registers
    new_registers = sorted(set(changed.registers) - set(released.registers))
    lost_registers = sorted(set(released.registers) - set(changed.registers))
    if lost_registers:
        raise ValueError(f"registers of the release are gone: {' '.join(lost_registers[:5])}")
    new_set = set(new_registers)
    memo = {}

    # Ends whose logic reads a new register: register and macro inputs, and output ports
    changed_ends = []
    for cell, (master, pins) in changed.cells.items():
        if changed.is_logic(cell) or (changed.is_sequential(cell) and register_base(cell) in new_set):
            continue
        for pin, net in changed.inputs(cell).items():
            if pin in CLOCK_PINS:
                continue
            if reaches(changed, net, new_set, memo):
                kind = "register" if changed.is_sequential(cell) else "macro"
                name = released.registers[register_base(cell)] if kind == "register" else cell
                changed_ends.append((kind, name, pin, net))
    for port in sorted(changed.outputs):
        driver = changed.driver.get(port)
        if driver and reaches(changed, port, new_set, memo):
            changed_ends.append(("port", port, "", port))
    changed_registers = sorted({name for kind, name, _, _ in changed_ends if kind == "register"})

    # Logic to copy: the cones of the new registers' data pins and of the changed ends
    copied = set()
    new_flops = []
    trees = {}
    for base in new_registers:
        cell = changed.registers[base]
        master, pins = changed.cells[cell]
        flop = {"name": cell, "master": re.sub(r"__df", "__sdf", master), "nets": {}, "trees": {}}
        for pin, net in changed.inputs(cell).items():
            if pin in TREE_PINS:
                siblings = sorted({released.registers[register_base(load)] for load, load_pin in changed.loads[net]
                                   if load_pin == pin and changed.is_sequential(load)
                                   and register_base(load) in released.registers})
                if not siblings:
                    raise ValueError(f"{cell}/{pin}: no register of the release shares its net {net}")
                flop["trees"][pin] = net
                trees[net] = siblings
            else:
                cone(changed, net, copied)
                flop["nets"][pin] = net
        for pin, net in changed.outputs_of(cell).items():
            flop["nets"][pin] = net
        if master.replace("__df", "__sdf") not in macros:
            raise ValueError(f"{master} has no scan twin")
        new_flops.append(flop)
    for kind, name, pin, net in changed_ends:
        cone(changed, net, copied)

    # Leaves: nets that the copied logic reads and does not drive
    copied_nets = {net for cell in copied for net in changed.outputs_of(cell).values()}
    new_flop_nets = {net: flop["name"] for flop in new_flops for pin, net in flop["nets"].items()
                     if pin in macros[flop["master"]]["outputs"]}
    read_nets = {net for cell in copied for net in changed.inputs(cell).values()}
    read_nets |= {net for flop in new_flops for pin, net in flop["nets"].items() if net not in new_flop_nets}
    read_nets |= {net for _, _, _, net in changed_ends}
    leaves = {}
    for net in sorted(read_nets - copied_nets):
        if net in new_flop_nets:
            continue
        cell, pin = changed.driver.get(net, (None, None))
        if cell is None:
            raise ValueError(f"net {net} read by the new logic has no driver")
        if cell == "":
            leaves[net] = ("port", pin, "")
        elif changed.is_sequential(cell):
            base = register_base(cell)
            leaves[net] = ("register", released.registers[base], pin) if base in released.registers else None
        else:
            leaves[net] = ("macro", cell, pin)
    leaves = {net: leaf for net, leaf in leaves.items() if leaf}

    # The released layout: old logic that the changed ends no longer read, and where the new logic joins
    layout = Design(args.layout, macros, args.top)
    for kind, name, pin, net in changed_ends:
        if kind != "port" and name not in layout.cells:
            raise ValueError(f"{name} is not in the released layout")
    removed_loads = [(name, pin) for kind, name, pin, _ in changed_ends if kind != "port"]
    dead, survivors = sweep(layout, removed_loads)
    dead_logic = {cell for cell in dead if "diode" not in layout.master(cell)}
    repair_cells = {cell for cell in dead_logic if not re.match(r"^_\d+_$", cell)}

    leaf_nets = set()
    for net, (kind, name, pin) in leaves.items():
        if kind == "port":
            leaf_nets.add(name)
        elif name in layout.cells:
            leaf_nets.add(layout.cells[name][1].get(pin, name))
    leaf_nets -= {layout.cells[cell][1][pin] for cell in dead for pin in layout.outputs_of(cell)}

    # Each new flop near the released registers and macros that its logic reads, and that read it
    positions = layout_positions(args.layout_def)
    readers = defaultdict(set)
    for kind, name, pin, net in changed_ends:
        cells = set()
        cone(changed, net, cells)
        nets = {net} | {source for cell in cells for source in changed.inputs(cell).values()}
        for source in nets & set(new_flop_nets):
            readers[new_flop_nets[source]].add(name)
    tree_nets = defaultdict(set)
    for flop in new_flops:
        cells = set()
        cone(changed, flop["nets"]["D"], cells)
        nets = {flop["nets"]["D"]} | {source for cell in cells for source in changed.inputs(cell).values()}
        names = {leaves[net][1] for net in nets if net in leaves and leaves[net][0] != "port"}
        for net in nets & set(new_flop_nets):
            names |= readers[new_flop_nets[net]]
        anchors = [positions[name] for name in names | readers[flop["name"]] if name in positions]
        centre = tuple(sum(point[axis] for point in anchors) / len(anchors) for axis in (0, 1))
        for pin, net in flop["trees"].items():
            siblings = trees[net]
            nearest = min(siblings, key=lambda name: (positions[name][0] - centre[0]) ** 2
                          + (positions[name][1] - centre[1]) ** 2)
            tree_nets[pin].add(layout.cells[nearest][1][pin])
    # Each new flop also takes the scan input of the flop after it
    scan_nets = len(new_flops)

    # Patch for the ECO stage
    with open(args.patch, "w") as out:
        out.write("# Written by eco/holdoff/netlist_diff.py from the released and the changed synthesis\n")
        out.write("set patch_trees {\n")
        for net, names in sorted(trees.items()):
            out.write(f"    {tcl_word(net)} {{{' '.join(tcl_word(name) for name in names)}}}\n")
        out.write("}\nset patch_flops {\n")
        for flop in new_flops:
            nets = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(flop["nets"].items()))
            joins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(flop["trees"].items()))
            out.write(f"    {{{tcl_word(flop['name'])} {flop['master']} {{{nets}}} {{{joins}}}}}\n")
        out.write("}\nset patch_gates {\n")
        for cell in sorted(copied):
            master, pins = changed.cells[cell]
            nets = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(cell)} {master} {{{nets}}}}}\n")
        out.write("}\nset patch_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"    {tcl_word(net)} {{{kind} {tcl_word(name)} {tcl_word(pin)}}}\n")
        out.write("}\nset patch_ends {\n")
        for kind, name, pin, net in changed_ends:
            out.write(f"    {{{kind} {tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}}}\n")
        out.write("}\n")

    per_chain = [len(new_flops) // args.chains + (1 if chain < len(new_flops) % args.chains else 0)
                 for chain in range(args.chains)]
    rerouted = (len(copied_nets) + len(new_flop_nets) + len(leaf_nets) + len(survivors)
                + sum(len(nets) for nets in tree_nets.values()) + scan_nets)
    figures = [
        ("registers, released", len(released.registers)),
        ("registers, changed", len(changed.registers)),
        ("new registers", len(new_registers)),
        ("changed registers", len(changed_registers)),
        ("changed macro pins and ports", sum(1 for end in changed_ends if end[0] != "register")),
        ("logic cells in the cones", len(copied)),
        ("leaves of the cones", len(leaves)),
        ("cells to add", len(copied) + len(new_flops)),
        ("cells swept", len(dead_logic)),
        ("of them repair buffers", len(repair_cells)),
        ("antenna diodes swept", len(dead) - len(dead_logic)),
        ("new nets", len(copied_nets) + len(new_flop_nets)),
        ("released nets joined by the cones", len(leaf_nets)),
        ("released nets left with fewer loads", len(survivors)),
        ("clock leaf nets joined", len(tree_nets["CLK"])),
        ("reset nets joined", len(tree_nets["RESET_B"]) + len(tree_nets["SET_B"])),
        ("scan nets joined", scan_nets),
        ("nets to route", rerouted),
        ("new flops per chain", " ".join(str(count) for count in per_chain)),
    ]
    for label, value in figures:
        print(f"netlist_diff: {label:40s} {value}")
    for base in new_registers:
        print(f"netlist_diff: new {base}")
    by_name = defaultdict(int)
    for name in changed_registers:
        by_name[re.sub(r"\[\d+\]", "", register_base(name))] += 1
    for name, count in sorted(by_name.items()):
        print(f"netlist_diff: changed {name} ({count})")


if __name__ == "__main__":
    run_check("netlist_diff", main)
