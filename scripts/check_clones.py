#!/usr/bin/env python3
import argparse
import json
import re
import sys
import traceback
from pathlib import Path

from netlist import Connectivity, NetlistError, kit_lefs, read_chains, read_lef_pins, read_netlists

REGISTER = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^(TIELO|TIEHI)")
SPARE_COLUMNS = ["group", "instance", "cell", "x_um", "y_um", "clock", "chain", "tie_net"]
FIX_COLUMN = "fix"
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


def registers(module):
    return {instance.name: instance for instance in module.instances if REGISTER.match(instance.cell)}


def through_buffers(connectivity, net):
    while True:
        driver = connectivity.driver.get(net)
        if driver is None or driver[0] == "port" or not BUFFER.match(driver[0].cell):
            return net
        net = connectivity.net_of(driver[0], "A")


def cone(connectivity, net, reset_nets):
    """Registers and ports feeding a net, and whether a copy of the reset does."""
    sources = set()
    reset = False
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in reset_nets:
            reset = True
        driver = connectivity.driver.get(net)
        if driver is None:
            sources.add(f"undriven {net}")
            continue
        instance, pin = driver
        if instance == "port":
            sources.add(f"port {pin}")
            continue
        if SEQUENTIAL.match(instance.cell):
            sources.add(instance.name)
            continue
        for input_pin, bits in instance.pins.items():
            if input_pin != pin:
                pending.extend(connectivity.root(bit) for bit in bits)
    return sources, reset


def reset_copies(connectivity, port):
    nets = {connectivity.root(port)}
    pending = list(nets)
    while pending:
        net = pending.pop()
        for instance, pin in connectivity.loads.get(net, []):
            if instance != "port" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = connectivity.net_of(instance, "Y")
                if output not in nets:
                    nets.add(output)
                    pending.append(output)
    return nets


def read_listed(path):
    listed = {}
    if not Path(path).exists():
        return None
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["clone", "origin"]:
            raise NetlistError(f"{path}: header is not clone, origin")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or not fields[0] or not fields[1]:
                raise NetlistError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            listed[fields[0]] = fields[1]
    return listed


def read_spares(path):
    """The flow's spare cells by instance name, each with the fix that used it or -."""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header not in (SPARE_COLUMNS, SPARE_COLUMNS + [FIX_COLUMN]):
            raise NetlistError(f"{path}: header is not {', '.join(SPARE_COLUMNS)}[, {FIX_COLUMN}]")
        spares = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or (len(header) > len(SPARE_COLUMNS) and not fields[-1]):
                raise NetlistError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            spares[fields[1]] = dict(zip(header, fields))
            spares[fields[1]].setdefault(FIX_COLUMN, "-")
    return spares


def spare_problems(name, row, final_registers, chained, connectivity, spares):
    """Why a listed spare flop is not a plain spare: on a chain, with D tied in its own group."""
    instance = final_registers.get(name)
    if instance is None:
        return ["not a register of the final netlist"]
    problems = []
    if name not in chained:
        problems.append("not on a scan chain")
    net = connectivity.net_of(instance, "D")
    driver = connectivity.driver.get(net) if net else None
    if driver is not None and driver[0] != "port" and not TIE.match(driver[0].cell):
        problems.append(f"D driven by {driver[0].name}, so used but not marked")
    elif driver is None or driver[0] == "port":
        problems.append(f"D on {net or 'nothing'}, which no tie cell drives")
    elif spares.get(driver[0].name, {}).get("group") != row["group"]:
        problems.append(f"D tied by {driver[0].name}, not by a tie cell of group {row['group']}")
    return problems


def used_problems(name, row, final_registers, chained, connectivity, proofs):
    """Why a spare flop that a fix used is not a register of the patched design:
    on its listed chain, with D driven by logic, proved."""
    instance = final_registers.get(name)
    if instance is None:
        return ["not a register of the final netlist"]
    problems = []
    if str(chained.get(name, "-")) != row["chain"]:
        problems.append(f"on chain {chained.get(name, 'none')}, listed on {row['chain']}")
    driver = connectivity.driver.get(connectivity.net_of(instance, "D"))
    if driver is None or driver[0] == "port" or TIE.match(driver[0].cell):
        problems.append("D still tied or open")
    if proofs is None:
        problems.append("not proved by a passing equivalence run")
    elif name in proofs:
        problems.append("left unproved by the equivalence run")
    return problems


def unproved(report_path):
    """Names that the equivalence run left unproved, or None if it did not pass."""
    report = json.loads(Path(report_path).read_text())
    check = report.get("checks", {}).get("equiv")
    if check is None or check.get("status") != "pass":
        return None
    points = Path(report_path).parent / "equiv" / "points.txt"
    return points.read_text() if points.exists() else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--listed", required=True, help="the flow's list of clones (clone, origin)")
    parser.add_argument("--spares", help="the flow's list of spare cells, whose flops are no clones")
    parser.add_argument("--equivalence", help="report.json of the run that proves the final netlist")
    parser.add_argument("--reset", default="rst_n")
    args = parser.parse_args()

    try:
        synth = read_netlists([args.synth])[args.top]
        modules = read_netlists([args.final])
        final = modules[args.top]
        chains = read_chains(args.chains)
        listed = read_listed(args.listed)
        spares = read_spares(args.spares) if args.spares else {}
        connectivity = Connectivity(final, read_lef_pins(kit_lefs()), modules)
    except (NetlistError, OSError, KeyError) as error:
        print(f"CANNOT RUN: {error}")
        return 2

    if listed is None:
        print(f"note: {args.listed} does not exist, so the flow lists no clones")
        listed = {}
    chained = {name: chain for chain, members in chains.items() for name in members}
    before = registers(synth)
    after = registers(final)
    spare_flops = {name: row for name, row in spares.items()
                   if REGISTER.match(row["cell"]) and row[FIX_COLUMN] == "-"}
    used_flops = {name: row for name, row in spares.items()
                  if REGISTER.match(row["cell"]) and row[FIX_COLUMN] != "-"}
    clones = sorted(set(after) - set(before) - set(spare_flops) - set(used_flops))
    removed = sorted(set(before) - set(after))
    print(f"{len(before)} registers synthesized, {len(after)} in the final netlist, "
          f"{len(spare_flops)} spare flops listed, {len(used_flops)} used by fixes, "
          f"{len(clones)} clones, {len(removed)} gone")

    # ORIGINS
    # An unlisted clone gets the register whose D is the same net, through
    # buffers, as its origin.
    by_source = {}
    for name, instance in after.items():
        if name in before:
            by_source.setdefault(through_buffers(connectivity, connectivity.net_of(instance, "D")), []).append(name)

    reset_nets = reset_copies(connectivity, args.reset) if args.reset in final.directions else set()
    proofs = None
    if clones or used_flops:
        if args.equivalence and Path(args.equivalence).exists():
            proofs = unproved(args.equivalence)
        else:
            print(f"note: no equivalence report {args.equivalence or ''} to show that the clones are proved")

    failed = False
    print(f"{'clone':<48} {'origin':<48} verdict")
    for clone in clones:
        problems = []
        instance = after[clone]
        origin = listed.get(clone)
        if origin is None:
            problems.append("not listed by the flow")
            candidates = by_source.get(through_buffers(connectivity, connectivity.net_of(instance, "D")), [])
            origin = candidates[0] if candidates else None
        if origin is None or origin not in after:
            problems.append(f"origin {origin or 'unknown'} is not a register of the final netlist")
        if clone not in chained:
            problems.append("not on a scan chain")
        si = connectivity.net_of(instance, "SI")
        if si is None or si.startswith("1'b") or si not in connectivity.driver:
            problems.append("scan input not driven")
        if origin in after:
            clone_sources, clone_reset = cone(connectivity, connectivity.net_of(instance, "D"), reset_nets)
            origin_sources, origin_reset = cone(connectivity, connectivity.net_of(after[origin], "D"), reset_nets)
            if clone_reset != origin_reset or clone_sources != origin_sources:
                problems.append("reset or inputs differ from the origin")
        if proofs is None:
            problems.append("not proved by a passing equivalence run")
        elif clone in proofs:
            problems.append("left unproved by the equivalence run")
        failed |= bool(problems)
        print(f"{clone:<48} {origin or '-':<48} {'; '.join(problems) or 'ok'}")

    # SPARE FLOPS
    if spare_flops:
        print(f"{'spare flop':<48} {'group':<48} verdict")
    for name, row in sorted(spare_flops.items()):
        problems = spare_problems(name, row, after, chained, connectivity, spares)
        failed |= bool(problems)
        print(f"{name:<48} {row['group']:<48} {'; '.join(problems) or 'ok'}")

    # USED SPARE FLOPS
    # A fix puts a register of the patched RTL on a spare flop, so the
    # synthesized names missing from the final netlist must be as many as
    # the used flops, and the equivalence run pairs them.
    if used_flops:
        print(f"{'used spare flop':<48} {'fix':<48} verdict")
        for name, row in sorted(used_flops.items()):
            problems = used_problems(name, row, after, chained, connectivity, proofs)
            failed |= bool(problems)
            print(f"{name:<48} {row[FIX_COLUMN]:<48} {'; '.join(problems) or 'ok'}")
        print(f"registers of synthesis on used spare flops: {', '.join(removed) or 'none'}")
        if len(removed) != len(used_flops):
            print(f"FAIL: {len(removed)} synthesized registers are missing from the final netlist, "
                  f"for {len(used_flops)} used spare flops")
            failed = True

    for clone in sorted(set(listed) - set(clones)):
        print(f"FAIL: {clone} is listed as a clone but is not one in the final netlist")
        failed = True

    print(f"FIGURE cloned_registers {len(clones)}")
    print(f"FIGURE spare_flops {len(spare_flops)}")
    print(f"FIGURE spare_flops_used {len(used_flops)}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("CANNOT RUN: the check crashed")
        sys.exit(3)
