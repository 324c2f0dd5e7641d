#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes the figures that the scan shift bench needs."""

import argparse
import os
import re
import sys

from netlist import plain_flop_masters, read_lef_macros, read_modules, reference, run_check, scan_masters

CHAINS = 4
RESET_PINS = ("RESET_B", "SET_B")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp\w*$")
ROOTS = {"u_trig_clock_mux": "trig_clk", "u_apb_clock_mux": "pclk"}


class Netlist:
    """Loads and drivers of every net bit of one module; a sector instance counts by its scan pins."""

    def __init__(self, module, macros, sector_ranges):
        self.module = module
        self.loads = {}
        self.drivers = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, expression in pins.items():
                if master == "ctu_sector":
                    high, low = sector_ranges.get(pin, (0, 0))
                    names = [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)] if pin in sector_ranges else [pin]
                    for pin_bit, net in zip(names, module.bits(expression)):
                        if pin_bit.startswith("scan_out"):
                            self.drivers[net] = (index, pin_bit)
                        else:
                            self.loads.setdefault(net, []).append((index, pin_bit))
                elif master in macros:
                    if pin in macros[master]["outputs"]:
                        self.drivers[expression] = (index, pin)
                    else:
                        self.loads.setdefault(expression, []).append((index, pin))

    def output(self, index, pin):
        return self.module.instances[index][2].get(pin)

    def scan_loads(self, net, scan, inversions=0, depth=0):
        """Scan inputs reached from a net through buffers and inverters: (kind, index, pin, inversions)."""
        found = []
        if net is None or depth > 40:
            return found
        if re.match(r"^scan_out\[\d+\]$", net) and self.module.ports.get(net.split("[")[0]) == "output":
            found.append(("port", None, net, inversions))
        for index, pin in self.loads.get(net, []):
            master = self.module.instances[index][0]
            if master == "ctu_sector" and pin.startswith("scan_in["):
                found.append(("sector", index, pin, inversions))
            elif master in scan and pin == "SCD":
                found.append(("flop", index, pin, inversions))
            elif BUFFER.search(master) and pin == "A":
                found += self.scan_loads(self.output(index, "X"), scan, inversions, depth + 1)
            elif INVERTER.search(master) and pin == "A":
                found += self.scan_loads(self.output(index, "Y"), scan, inversions + 1, depth + 1)
        return found

    def clock_root(self, net):
        """The root clock mux behind a register's clock net, through buffers, inverters and clock gates."""
        for step in range(60):
            if net not in self.drivers:
                return None
            index, pin = self.drivers[net]
            master, name = self.module.instances[index][:2]
            for key, clock in ROOTS.items():
                if key in name:
                    return clock
            if BUFFER.search(master) or INVERTER.search(master):
                net = self.module.instances[index][2].get("A")
            elif CLOCK_GATE.search(master):
                net = self.module.instances[index][2].get("CLK")
            else:
                return None
        return None


def trace(netlist, scan, start, chain, faults, sector_chains=None):
    """Follows chain from its scan_in net to scan_out; returns the segments [(name, length, flops)], each flop by
    its instance index, and the number of inversions."""
    segments = []
    inversions = 0
    net = start
    flops = []
    last = None
    limit = len(netlist.module.instances)
    while len(flops) <= limit:
        loads = netlist.scan_loads(net, scan)
        if len(loads) != 1:
            after = last or start
            faults.append(f"chain {chain}: {len(loads)} scan loads after {after}")
            return None, inversions
        kind, index, pin, flipped = loads[0]
        inversions += flipped
        if kind == "port":
            if pin != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends on {pin}")
                return None, inversions
            if flops:
                segments.append(("flops", len(flops), flops))
            return segments, inversions
        if kind == "sector":
            if flops:
                segments.append(("flops", len(flops), flops))
                flops = []
            name = netlist.module.instances[index][1]
            sector_chain = int(pin[pin.index("[") + 1:-1])
            if sector_chain != chain:
                faults.append(f"chain {chain} enters {name} on {pin}")
            length = sector_chains[sector_chain][0] if sector_chains and sector_chains[sector_chain][0] else 0
            segments.append((name, length, []))
            out = [net for net, driver in netlist.drivers.items() if driver == (index, f"scan_out[{sector_chain}]")]
            if len(out) != 1:
                faults.append(f"chain {chain}: {name} scan_out[{sector_chain}] drives nothing")
                return None, inversions
            net = out[0]
            last = f"{name}/scan_out[{sector_chain}]"
            continue
        flops.append(index)
        last = netlist.module.instances[index][1]
        net = netlist.output(index, "Q")
        if net is None:
            faults.append(f"chain {chain}: {last} has no Q net")
            return None, inversions
    faults.append(f"chain {chain} loops")
    return None, inversions


def chain_lengths(segments):
    return sum(length for name, length, flops in segments) if segments is not None else -1


def last_flop(netlist, segments):
    flops = [index for name, length, indices in segments or [] for index in indices]
    return netlist.module.instances[flops[-1]][1] if flops else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sector", required=True, help="the sector's layout netlist")
    parser.add_argument("--top", help="the top's layout netlist; without it the sector is tested alone")
    parser.add_argument("--lef", required=True, help="cell LEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros = read_lef_macros([arguments.lef])
    scan = scan_masters(macros)
    plain = plain_flop_masters(macros)
    faults = []
    report = []

    sector = read_modules(arguments.sector).get("ctu_sector")
    if sector is None:
        sys.exit(f"FAIL scan setup: {arguments.sector} has no module ctu_sector")
    sector_netlist = Netlist(sector, macros, {})
    sector_chains = []
    sector_faults = []
    for chain in range(CHAINS):
        segments, inversions = trace(sector_netlist, scan, f"scan_in[{chain}]", chain, sector_faults)
        sector_chains.append((chain_lengths(segments) if segments else 0, inversions, segments))
        last = last_flop(sector_netlist, segments)
        report.append(f"sector chain {chain}: {chain_lengths(segments)} flops, {inversions} inversions, last {last}")
        if last and "sync_first" in last:
            sector_faults.append(f"sector chain {chain} ends on {last}")
    faults += [f"sector {fault}" for fault in sector_faults]

    scan_count = plain_count = 0
    resets = []
    for master, name, pins in sector.instances:
        if master in scan or master in plain:
            scan_count += master in scan
            plain_count += master in plain
            resets += [("dut", pins[pin]) for pin in RESET_PINS if pin in pins]
    sector_flops = scan_count
    if plain_count:
        faults.append(f"{plain_count} flip-flops without a scan input in the sector")

    if arguments.top:
        top = read_modules(arguments.top).get("ctu_top")
        if top is None:
            sys.exit(f"FAIL scan setup: {arguments.top} has no module ctu_top")
        instances = sorted(name for master, name, pins in top.instances if master == "ctu_sector")
        if instances != [f"u_sector{index}" for index in range(4)]:
            sys.exit(f"FAIL scan setup: the top holds the sectors {instances}, not u_sector0 to u_sector3")
        top_netlist = Netlist(top, macros, sector.ranges)
        top_flops = 0
        top_resets = []
        for master, name, pins in top.instances:
            if master in scan:
                top_flops += 1
            elif master in plain:
                faults.append(f"top flip-flop {name} has no scan input")
            else:
                continue
            top_resets += [("dut", pins[pin]) for pin in RESET_PINS if pin in pins]
        resets = top_resets + [(f"dut.{instance}", net) for instance in instances for prefix, net in resets]
        total = top_flops + 4 * sector_flops
        expected = []
        for chain in range(CHAINS):
            segments, inversions = trace(top_netlist, scan, f"scan_in[{chain}]", chain, faults, sector_chains)
            if segments is None:
                expected.append(-1)
                continue
            inversions += 4 * sector_chains[chain][1]
            # The chain must pass the sectors in order, then the top's trig_clk flops and last its pclk flops.
            sectors = [name for name, length, flops in segments if name.startswith("u_sector")]
            names = [name for name, length, flops in segments]
            if names not in ([f"u_sector{index}" for index in range(4)], [f"u_sector{index}" for index in range(4)] + ["flops"]):
                faults.append(f"chain {chain} passes {' '.join(name for name, length, flops in segments)}")
            own = [index for name, length, flops in segments if name == "flops" for index in flops]
            domains = [(top_netlist.clock_root(top.instances[index][2].get("CLK")), top.instances[index][1])
                       for index in own]
            unknown = [name for clock, name in domains if clock is None]
            if unknown:
                faults.append(f"chain {chain}: no root clock mux found behind {unknown[:3]}")
            order = [clock for clock, name in domains]
            if "pclk" in order and "trig_clk" in order[order.index("pclk"):]:
                faults.append(f"chain {chain}: a trig_clk flop follows a pclk flop")
            trig_count = order.count("trig_clk")
            apb_count = order.count("pclk")
            length = chain_lengths(segments)
            expected.append(length)
            last = last_flop(top_netlist, segments)
            if last and "sync_first" in last:
                faults.append(f"chain {chain} ends on {last}")
            report.append(f"chip chain {chain}: {length} flops, sectors {' '.join(sectors)}, then {trig_count} trig_clk "
                          f"and {apb_count} pclk flops of the top, {inversions} inversions, last {last}")
            if inversions % 2:
                faults.append(f"chain {chain} inverts")
        summary = f"chip: {top_flops} scan flops in the top and {sector_flops} in each of 4 sectors, {total} in all"
    else:
        total = sector_flops
        expected = [length if segments is not None else -1 for length, inversions, segments in sector_chains]
        for chain in range(CHAINS):
            if sector_chains[chain][1] % 2:
                faults.append(f"sector chain {chain} inverts")
        summary = f"sector: {sector_flops} scan flops"

    if total == 0:
        faults.append("no scan flip-flop in the netlist")
    nets = sorted({reference(prefix, net) for prefix, net in resets})
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_setup.v"), "w") as handle:
        if arguments.top:
            handle.write("`define SCAN_CHIP\n")
        handle.write(f"`define SCAN_FLOPS {max(total, 1)}\n")
        handle.write(f"`define SCAN_TRACED '{{{', '.join(str(length) for length in expected)}}}\n")
        handle.write(f"`define SCAN_RESET_COUNT {len(nets)}\n")
        handle.write("`define SCAN_RESET_NETS { \\\n")
        handle.write(", \\\n".join(f"    {net}" for net in nets))
        handle.write(" }\n")

    with open(os.path.join(arguments.out, "structure.txt"), "w") as handle:
        handle.write(f"{summary}, {len(nets)} reset and set nets watched\n")
        handle.write("\n".join(report) + "\n")
        handle.write("".join(f"FAULT {fault}\n" for fault in faults))
    print(f"scan setup: {summary}, {len(nets)} reset and set nets watched")
    for line in report:
        print(f"scan setup: {line}")
    for fault in faults:
        print(f"scan setup: FAULT {fault}")


if __name__ == "__main__":
    run_check("scan setup", main)
