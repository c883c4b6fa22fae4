#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import Connectivity, NetlistError, kit_lefs, read_lef_pins, read_netlists, vt_of

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG)")
FLOP_KIND = re.compile(r"\$_[A-Z0-9_]+_$")


def cell_directions(lef_paths):
    """Pin directions of the kit's cells and of the tile, buses also by their base name."""
    directions = read_lef_pins(lef_paths)
    for pins in directions.values():
        for pin, direction in list(pins.items()):
            if "[" in pin:
                pins.setdefault(pin.split("[")[0], direction)
    return directions


def is_boundary(instance):
    return vt_of(instance.cell) is None or bool(SEQUENTIAL.match(instance.cell))


def bit_pins(instance, connectivity):
    for pin, bits in instance.pins.items():
        for index, bit in enumerate(bits):
            yield (pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"), connectivity.root(bit)


def find_registers(module, patterns):
    found = {}
    for pattern in patterns:
        regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = [instance for instance in module.instances
                   if SEQUENTIAL.match(instance.cell) and regex.match(FLOP_KIND.sub("", instance.name))]
        if not matches:
            raise NetlistError(f"no register matches {pattern}")
        found.update((instance.name, instance) for instance in matches)
    return found


def trace_cones(connectivity, directions, registers, new_registers):
    """Gates of the registers' fan-in cones, and the cone inputs with their kind."""
    gates = {}
    inputs = {}
    pending = [connectivity.net_of(instance, "D") for instance in registers.values()]
    while pending:
        net = pending.pop()
        driver = connectivity.driver.get(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            inputs[f"port:{pin}"] = "port"
        elif instance.name in gates or instance.name in new_registers:
            continue
        elif is_boundary(instance):
            inputs[f"pin:{instance.name}/{pin}"] = "tile pin" if vt_of(instance.cell) is None else "register output"
        else:
            gates[instance.name] = instance
            for input_pin, bits in instance.pins.items():
                if directions[instance.cell].get(input_pin) == "input":
                    pending.extend(connectivity.root(bit) for bit in bits)
    return gates, inputs


def net_key(connectivity, net, new_registers):
    """A net as the layout finds it: new, or at a port or pin of the release."""
    instance, pin = connectivity.driver[net]
    if instance == "port":
        return f"port:{pin}"
    if instance.name in new_registers or not is_boundary(instance):
        return f"net:{net}"
    return f"pin:{instance.name}/{pin}"


def dead_gates(connectivity, registers, gates):
    """Gates of the release's cones that feed only each other and the changed D pins."""
    dead = set(gates)
    changing = True
    while changing:
        changing = False
        for name in sorted(dead):
            for _, net in bit_pins(gates[name], connectivity):
                if connectivity.driver.get(net, (None,))[0] is not gates[name]:
                    continue
                live = [load for load, pin in connectivity.loads.get(net, [])
                        if load == "port" or (load.name not in dead and not (load.name in registers and pin == "D"))]
                if live:
                    dead.discard(name)
                    changing = True
                    break
    return dead


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="patched synthesized netlist")
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block")
    parser.add_argument("--registers", required=True, help="register names, * as a wildcard, space separated")
    parser.add_argument("--top", default="twc_top")
    parser.add_argument("--cones", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        directions = cell_directions(kit_lefs() + args.lef)
        patterns = args.registers.split()

        # PATCHED NETLIST
        module = read_netlists([args.netlist])[args.top]
        connectivity = Connectivity(module, directions)
        registers = find_registers(module, patterns)

        release = read_netlists([args.release])[args.top]
        release_connectivity = Connectivity(release, directions)
        release_names = {instance.name for instance in release.instances}
        new_registers = {name for name in registers if name not in release_names}

        # CONES
        gates, inputs = trace_cones(connectivity, directions, registers, new_registers)
        rows = []
        for name in sorted(gates):
            for pin, net in bit_pins(gates[name], connectivity):
                rows.append(("gate", name, gates[name].cell, pin, net_key(connectivity, net, new_registers)))
        for name in sorted(registers):
            role = "new" if name in new_registers else "register"
            for pin, net in bit_pins(registers[name], connectivity):
                if pin == "D" or (role == "new" and pin != "CLK"):
                    rows.append((role, name, registers[name].cell, pin, net_key(connectivity, net, new_registers)))
        nets = {row[4] for row in rows}

        with open(args.cones, "w") as handle:
            handle.write("role\tinstance\tmaster\tpin\tnet\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")

        # RELEASE CONES
        # What the same registers' cones were in the release, and which of
        # their gates serve nothing else once the registers are fed anew.
        old_registers = {name: instance for name, instance in
                         ((instance.name, instance) for instance in release.instances) if name in registers}
        old_gates, _ = trace_cones(release_connectivity, directions, old_registers, set())
        dead = dead_gates(release_connectivity, old_registers, old_gates)
        losing = set()
        for name in dead:
            for pin, net in bit_pins(old_gates[name], release_connectivity):
                driver = release_connectivity.driver.get(net)
                if directions[old_gates[name].cell].get(pin) == "input" and driver \
                        and (driver[0] == "port" or driver[0].name not in dead):
                    losing.add(net)
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    # REPORT
    new_nets = sum(1 for key in nets if key.startswith("net:"))
    kinds = Counter(inputs.values())
    with open(args.report, "w") as report:
        print(f"changed registers {len(registers)}, of them new {len(new_registers)}", file=report)
        print(f"cone cells {len(gates) + len(new_registers)}: {len(gates)} gates and {len(new_registers)} new flops",
              file=report)
        print(f"cone nets {len(nets)}: {new_nets} new, {len(nets) - new_nets} existing", file=report)
        print("cone inputs " + ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items())), file=report)
        print(f"release cones {len(old_gates)} gates, {len(dead)} of them dead after the change, "
              f"{len(losing)} nets lose loads", file=report)
        print(f"nets to reroute {len(nets) + len(losing)} and more: the cone nets and the nets that lose loads, "
              f"before clock, scan enable and chain nets", file=report)
        print("", file=report)
        print("new flops", file=report)
        for name in sorted(new_registers):
            print(f"  {name} {registers[name].cell}", file=report)
        print("cone gates by master", file=report)
        for master, count in sorted(Counter(instance.cell for instance in gates.values()).items()):
            print(f"  {master} {count}", file=report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
