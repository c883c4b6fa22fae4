#!/usr/bin/env python3
# Writes a copy of a netlist in which one register no longer sees its
# synchronous reset. The logic in front of its D pin is copied with the reset
# held inactive, so no other register changes. The copy is a generated test
# input and goes into the build folder, never into the repository.
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from netlist import (Connectivity, NetlistError, kit_lefs, read_lef_pins, read_netlists,  # noqa: E402
                     read_text, replace_pin, verilog_name)

BUFFERS = re.compile(r"^(BUFx|HB\dxp)")
INVERTERS = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CONE_LIMIT = 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", required=True, help="start of the register's instance name")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlists([args.netlist])
    module = modules[args.top]
    connectivity = Connectivity(module, read_lef_pins(kit_lefs()), modules)

    targets = [instance for instance in module.instances
               if instance.name.startswith(args.register) and SEQUENTIAL.match(instance.cell)]
    if len(targets) != 1:
        raise NetlistError(f"{len(targets)} registers start with {args.register}")
    register = targets[0]

    # RESET NETS
    # Value of every buffered or inverted copy of the reset while it is inactive.
    inactive = {connectivity.root(args.reset): "1'b1"}
    frontier = [connectivity.root(args.reset)]
    while frontier:
        net = frontier.pop()
        for instance, pin in connectivity.loads.get(net, []):
            if instance == "port" or pin != "A":
                continue
            if BUFFERS.match(instance.cell):
                value = inactive[net]
            elif INVERTERS.match(instance.cell):
                value = "1'b0" if inactive[net] == "1'b1" else "1'b1"
            else:
                continue
            output = connectivity.net_of(instance, "Y")
            if output not in inactive:
                inactive[output] = value
                frontier.append(output)

    # CONE COPY
    copies = {}
    order = []
    pending = [connectivity.net_of(register, "D")]
    while pending:
        net = pending.pop()
        if net in inactive:
            continue
        driver = connectivity.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        if SEQUENTIAL.match(instance.cell) or instance.cell in modules or instance.name in copies:
            continue
        copies[instance.name] = f"reset_removed_{len(copies)}"
        order.append(instance)
        if len(copies) > CONE_LIMIT:
            raise NetlistError(f"the logic in front of {register.name} exceeds {CONE_LIMIT} cells")
        for pin, bits in instance.pins.items():
            pending.extend(connectivity.root(bit) for bit in bits)

    renamed = {}
    for instance in order:
        for pin, bits in instance.pins.items():
            net = connectivity.root(bits[0])
            if connectivity.driver.get(net, (None,))[0] is instance:
                renamed[net] = f"{copies[instance.name]}_{pin}"

    reset_pins = 0
    added = []
    for instance in order:
        connections = []
        for pin, bits in instance.pins.items():
            net = connectivity.root(bits[0])
            if net in renamed:
                text = renamed[net]
            elif net in inactive:
                text = inactive[net]
                reset_pins += 1
            else:
                text = verilog_name(module, bits[0])
            connections.append(f".{pin}({text})")
        added.append(f" {instance.cell} {copies[instance.name]} ({', '.join(connections)});")
    if reset_pins == 0:
        raise NetlistError(f"no copy of {args.reset} reaches the D pin of {register.name}")

    # EDIT
    text = read_text(args.netlist)
    text = replace_pin(text, register.name, "D", renamed[connectivity.net_of(register, "D")])
    module_start = re.search(rf"module\s+{re.escape(args.top)}\b", text).start()
    end = text.index("endmodule", module_start)
    wires = "".join(f" wire {name};\n" for name in renamed.values())
    text = text[:end] + wires + "\n".join(added) + "\n" + text[end:]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{register.name}: {len(order)} cells copied, {reset_pins} reset pins held inactive")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"error: {error}")
        sys.exit(2)
