#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import Connectivity, NetlistError, kit_lefs, read_chains, read_lef_pins, read_netlists

PASSING = re.compile(r"^(BUFx|HB\dxp|INVx|INVxp|CKINVDCx)")
INVERTING = re.compile(r"^(INVx|INVxp|CKINVDCx)")


class Walker:
    """Follows scan paths backwards through buffers and inverters."""

    def __init__(self, modules, cell_pins, chain_files):
        self.modules = modules
        self.cell_pins = cell_pins
        self.chain_files = chain_files
        self.connectivity = {}
        self.notes = []

    def connect(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.cell_pins, self.modules)
        return self.connectivity[name]

    @staticmethod
    def back(connectivity, net):
        inversions = 0
        while True:
            driver = connectivity.driver.get(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "port" or not PASSING.match(instance.cell):
                return driver, inversions
            inversions += 1 if INVERTING.match(instance.cell) else 0
            net = connectivity.net_of(instance, "A")

    def chain(self, module_name, index):
        """Length and inversion count of chain index of a module, as built."""
        connectivity = self.connect(module_name)
        module = self.modules[module_name]
        start = (f"scan_in[{index}]" if "scan_in" in module.widths else "scan_in")
        end = (f"scan_out[{index}]" if "scan_out" in module.widths else "scan_out")
        driver, inversions = self.back(connectivity, connectivity.root(end))
        if driver is None:
            raise NetlistError(f"{module_name}: {end} is undriven")
        instance, pin = driver

        if instance == "port":
            if pin != start:
                self.notes.append(f"{module_name} chain {index}: {end} traces to port {pin}, not {start}")
            return 0, inversions

        if instance.cell in self.modules:
            inner = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1)) if "[" in pin else 0
            length, inner_inversions = self.chain(instance.cell, inner)
            pin_in = f"scan_in[{inner}]" if "[" in pin else "scan_in"
            net = connectivity.root(instance.pins["scan_in"][len(instance.pins["scan_in"]) - 1 - inner])
            source, more = self.back(connectivity, net)
            if source != ("port", start):
                self.notes.append(f"{module_name} chain {index}: {instance.name}/{pin_in} traces to {describe(source)}")
            return length, inversions + inner_inversions + more

        chains = self.chain_files.get(module_name)
        if chains is None:
            raise NetlistError(f"no chain list given for {module_name}")
        if index not in chains:
            raise NetlistError(f"{module_name}: chain {index} is not in its chain list")
        listed = chains[index]
        flops = len(listed)
        if instance.name != listed[-1]:
            self.notes.append(f"{module_name} chain {index}: {end} traces to {instance.name}, "
                              f"the list ends on {listed[-1]}")
            return flops, flops
        for position in range(flops - 1, -1, -1):
            element = connectivity.by_name.get(listed[position])
            if element is None:
                raise NetlistError(f"{module_name}: listed flop {listed[position]} is not in the netlist")
            source, more = self.back(connectivity, connectivity.net_of(element, "SI"))
            inversions += more
            expected = ("port", start) if position == 0 else listed[position - 1]
            found = source if source is None or source[0] == "port" else source[0].name
            if found != expected:
                self.notes.append(f"{module_name} chain {index}: SI of {listed[position]} traces to "
                                  f"{describe(source)}, the list has {describe(expected)}")
                return flops, flops
        # Every SDFH stage drives the next from QN, so each one inverts.
        return flops, inversions + flops


def describe(source):
    if source is None:
        return "nothing"
    if isinstance(source, str):
        return source
    if source[0] == "port":
        return f"port {source[1]}"
    return f"{source[0].name}/{source[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--clocks", default="clk", help="clock ports, comma separated, all shifted together")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        chain_files = {}
        for entry in args.chains:
            module_name, _, path = entry.partition("=")
            chain_files[module_name] = read_chains(path)
        walker = Walker(modules, read_lef_pins(kit_lefs()), chain_files)
        top = modules[args.top]
        width = top.widths.get("scan_out", (0, 0))[0] + 1
        chains = [walker.chain(args.top, index) for index in range(width)]
    except (NetlistError, OSError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    for note in walker.notes:
        print(f"note: {note}")
    for index, (length, inversions) in enumerate(chains):
        if length == 0:
            print(f"FAIL: chain {index} holds no flops")
            return 1

    clocks = [name for name in args.clocks.split(",") if name]
    missing = [name for name in clocks + ["scan_en", "scan_in", "scan_out"] if name not in top.directions]
    if missing:
        print(f"FAIL: {args.top} has no port {', '.join(missing)}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(str(inversions % 2) for _, inversions in chains)
    connections = ", ".join(f".{name}(clk)" for name in clocks)
    (out / "scan_shift_config.svh").write_text(
        f"// Written by scripts/scan_shift.py from the netlist and its chain lists.\n"
        f"`define SCAN_DUT {args.top}\n"
        f"`define SCAN_CLOCKS {connections}\n"
        f"localparam int CHAINS = {width};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
    print(f"{width} chains, {min(length for length, _ in chains)} to "
          f"{max(length for length, _ in chains)} flops, {sum(length for length, _ in chains)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
