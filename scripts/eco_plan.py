#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import itertools
import os
import re
import sys
from collections import Counter
from pathlib import Path

from eco_pick_spares import SEQUENTIAL, Layout, manhattan, patch_module, read_taps, setting
from netlist import NetlistError, kit_lefs, read_lef_pins

# The specification's cost of a fix at SS (section Spare cells), low and high.
WIRE_PS_PER_UM = (1.8, 2.4)
GATE_PS = (7.0, 29.0)

# At FF we take a lower bound for hold: no wire delay and 4 ps a gate.
HOLD_GATE_PS = 4.0

MARGIN_PS = 60.0

# The tie cuts change these layers (section Layers of a fix), and we expect
# the new nets of a fix in the spine, at most 40 um long, to stay on M2 to M4.
TIE_LAYERS = {"V1", "M2", "V2", "M3"}
NEW_NET_LAYERS = {"V1", "M2", "V2", "M3", "V3", "M4"}

DEF_LAYERS = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return None if text in ("", "-") else float(text)


# CELL FUNCTIONS
def liberty_functions():
    functions = {}
    pattern = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*")
    for path in glob.glob(pattern):
        cell = pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell ("):
                    cell = text[6:text.index(")")].strip('"')
                    pin = None
                elif text.startswith("pin (") and cell:
                    pin = text[5:text.index(")")].strip('"')
                elif text.startswith("function :") and cell and pin:
                    functions.setdefault(cell, {})[pin] = text.split('"')[1]
    return functions


def evaluate_patch(module, directions, functions, inputs):
    """Values of every net of the mapped fix, with flop outputs given as inputs."""
    values = dict(inputs)
    pending = [instance for instance in module.instances if not SEQUENTIAL.match(instance.cell)]
    while pending:
        progress = False
        for instance in list(pending):
            pins = {pin: bits[0] for pin, bits in instance.pins.items()}
            ins = {pin: net for pin, net in pins.items() if directions[instance.cell].get(pin) == "input"}
            if not all(net in values for net in ins.values()):
                continue
            for pin, net in pins.items():
                if directions[instance.cell].get(pin) == "output":
                    text = functions[instance.cell][pin].replace("!", " not ").replace("*", " and ")
                    text = text.replace("+", " or ").replace("^", " != ")
                    values[net] = bool(eval(text.strip(), {}, {name: values[ins[name]] for name in ins}))
            pending.remove(instance)
            progress = True
        if not progress:
            raise NetlistError("the fix has a loop or an undriven net")
    return values


def check_function(module, directions, functions):
    """Every input state of the mapped fix against the patch's intent."""
    flop = next(instance for instance in module.instances if SEQUENTIAL.match(instance.cell))
    state_net = flop.pins["QN"][0]
    next_net = flop.pins["D"][0]
    ports = [port for port in module.ports if module.directions[port] == "input"
             and port not in ("clk", "scan_en", "scan_in")]
    failures = 0
    for bits in itertools.product((False, True), repeat=len(ports) + 1):
        given = dict(zip(ports, bits))
        saturated = bits[-1]
        values = evaluate_patch(module, directions, functions, {**given, state_net: not saturated})
        saturated_set = given["intercept_load"] and (given["overflow_positive"] or not given["overflow_negative_n"])
        saturated_clear = given["release_write"] and given["status_address"] and not given["clear_bit_n"]
        if given["reset"]:
            expected_next = False
        elif saturated_set:
            expected_next = True
        elif saturated_clear:
            expected_next = False
        else:
            expected_next = saturated
        expected_read = given["read_data_4_old"] or (not given["status_read_n"] and saturated)
        if values[next_net] != expected_next or values["read_data_4_new"] != expected_read:
            failures += 1
    return 2 ** (len(ports) + 1), failures


# PATHS OF THE FIX
def fix_paths(module, directions):
    """Every path from an input port or the flop's output to the flop's D or an output port, as cell lists."""
    drivers = {}
    loads = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if directions[instance.cell].get(pin) == "output":
                drivers[bits[0]] = instance
            else:
                loads.setdefault(bits[0], []).append((instance, pin))
    flop = next(instance for instance in module.instances if SEQUENTIAL.match(instance.cell))
    starts = [port for port in module.ports if module.directions[port] == "input"
              and port not in ("clk", "scan_en", "scan_in")] + [flop.pins["QN"][0]]
    paths = []

    def walk(net, cells, start):
        for instance, pin in loads.get(net, []):
            if instance is flop:
                if pin == "D":
                    paths.append((start, cells, "D"))
                continue
            out = next(bits[0] for out_pin, bits in instance.pins.items()
                       if directions[instance.cell].get(out_pin) == "output")
            walk(out, cells + [instance.name], start)
        if net in module.directions and module.directions[net] == "output" and net != flop.pins["QN"][0]:
            paths.append((start, cells, net))

    for start in starts:
        walk(start, [], start)
    return paths, flop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="folder with patch.v, picks.tsv, connections.tsv, taps_*.tsv")
    parser.add_argument("--taps", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--fix", default="eco2")
    args = parser.parse_args()
    args.moved_pin = setting(args.settings, "eco_moved_pin")
    args.proxy_flop = setting(args.settings, "eco_proxy_flop")

    plan = Path(args.plan)
    lines = []
    failed = []
    try:
        directions = read_lef_pins(kit_lefs())
        module = patch_module(plan / "patch.v", directions)
        taps = read_taps(args.taps)
        picks = {row["fix_cell"]: row for row in read_rows(plan / "picks.tsv")}
        connections = read_rows(plan / "connections.tsv")
        spares = read_rows(args.spares)
        slow = {row["name"]: row for row in read_rows(plan / "taps_slow.tsv")}
        fast = {row["name"]: row for row in read_rows(plan / "taps_fast.tsv")}
        functions = liberty_functions()
    except (NetlistError, OSError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    # FUNCTION OF THE MAPPED FIX
    states, failures = check_function(module, directions, functions)
    lines += ["FUNCTION OF THE MAPPED FIX",
              f"{states} input states against the patch's set, clear, reset and read terms: {failures} differ", ""]
    if failures:
        failed.append(f"the mapped fix differs from the patch in {failures} states")

    # TAP NETS
    lines += ["TAP NETS (release 2.0, sign-off parasitics; setup at SS, hold at FF)",
              f"{'port':22}{'net':12}{'driver':44}{'setup':>9}{'hold':>9}  buffer"]
    for port, row in taps.items():
        if row["net"] == "-" or row["net"].startswith(f"{args.fix}_"):
            continue
        setup = number(slow[row["net"]]["setup_ps"]) if row["net"] in slow else None
        hold = number(fast[row["net"]]["hold_ps"]) if row["net"] in fast else None
        if setup is None or hold is None:
            failed.append(f"no slack for tap net {row['net']}")
            continue
        buffered = "needed" if setup < MARGIN_PS else "no"
        if setup < MARGIN_PS:
            failed.append(f"tap net {row['net']} has {setup} ps of setup slack, under {MARGIN_PS} ps")
        lines.append(f"{port:22}{row['net']:12}{row['driver']:44}{setup:9.1f}{hold:9.1f}  {buffered}")
        lines.append(f"{'':22}{row['role']}")
    lines.append("")

    # CELLS AND SPARES
    kinds = Counter(instance.cell for instance in module.instances)
    lines += ["CELLS OF THE FIX (synthesized count)"]
    lines += [f"{cell:24}{count:3d}" for cell, count in sorted(kinds.items())]
    group_content = Counter(row["cell"] for row in spares if row["group"] == spares[0]["group"])
    groups_needed = max((count + group_content[cell] - 1) // group_content[cell] for cell, count in kinds.items())
    lines += [f"{sum(kinds.values())} cells, at least {groups_needed} groups by the group's own content", ""]
    lines += ["SPARES CHOSEN",
              f"{'fix cell':12}{'spare':28}{'group':12}{'x_um':>8}{'y_um':>8}{'dist_um':>9}  reference"]
    for name, row in sorted(picks.items(), key=lambda item: item[1]["spare"]):
        lines.append(f"{name:12}{row['spare']:28}{row['group']:12}{row['x_um']:>8}{row['y_um']:>8}"
                     f"{float(row['distance_um']):9.1f}  {row['reference']}")
        if SEQUENTIAL.match(row["cell"]):
            spare = next(item for item in spares if item["instance"] == row["spare"])
            if spare["clock"] != "clk":
                failed.append(f"flag flop {row['spare']} is on {spare['clock']}")
    lines.append("")

    # PATH ESTIMATES
    places = {name: (float(row["x_um"]), float(row["y_um"])) for name, row in picks.items()}
    tap_nets = {port: row["net"] for port, row in taps.items() if row["net"] != "-"}
    wanted = set(tap_nets.values())
    moved_instance = args.moved_pin.rsplit("/", 1)[0]
    try:
        layout = Layout(args.def_file, wanted_nets=wanted | {row["net"] for row in connections}
                        | {row["tie_net"] for row in picks.values()})
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    paths, flop = fix_paths(module, directions)
    flop_spare = picks[flop.name]["spare"]
    moved_clock_slow = number(slow[f"{moved_instance}/CLK"]["arrival_max_ps"])
    moved_clock_fast = number(fast[f"{moved_instance}/CLK"]["arrival_min_ps"])
    moved_required_slow = number(slow[args.moved_pin]["arrival_max_ps"]) + number(slow[args.moved_pin]["setup_ps"])
    moved_required_fast = number(fast[args.moved_pin]["arrival_min_ps"]) - number(fast[args.moved_pin]["hold_ps"])
    flag_clock_slow = number(slow[f"{flop_spare}/CLK"]["arrival_max_ps"])
    flag_clock_fast = number(fast[f"{flop_spare}/CLK"]["arrival_min_ps"])
    proxy_pin = f"{args.proxy_flop}/QN"
    proxy_net = next(name for name, row in slow.items() if row["pin"] == proxy_pin)
    flag_q_slow = flag_clock_slow + number(slow[proxy_net]["arrival_max_ps"]) - number(slow[f"{args.proxy_flop}/CLK"]["arrival_max_ps"])
    flag_q_fast = flag_clock_fast + number(fast[proxy_net]["arrival_min_ps"]) - number(fast[f"{args.proxy_flop}/CLK"]["arrival_min_ps"])

    def start_point(start):
        if start in tap_nets:
            points = [layout.components[instance][1:] for instance, _ in layout.nets[tap_nets[start]]
                      if instance in layout.components and instance not in {row["spare"] for row in picks.values()}]
            return points
        return [places[flop.name]]

    lines += ["NEW PATHS (setup at SS from the cost of a fix, low to high; hold at FF, lower bound)",
              f"{'from':22}{'to':18}{'gates':>6}{'um':>8}{'arrival':>9}{'setup low':>11}{'setup high':>11}{'hold':>8}"]
    for start, cells, end in paths:
        first = places[cells[0]] if cells else (places[flop.name])
        candidates = start_point(start)
        route = [min(candidates, key=lambda point: manhattan(point, first))] + [places[name] for name in cells]
        if end == "D":
            route.append(places[flop.name])
            required_slow = moved_required_slow + flag_clock_slow - moved_clock_slow
            required_fast = moved_required_fast + flag_clock_fast - moved_clock_fast
            target = "flag D"
        else:
            route.append(layout.components[moved_instance][1:])
            required_slow = moved_required_slow
            required_fast = moved_required_fast
            target = "read_data[4] D"
        length = sum(manhattan(a, b) for a, b in zip(route, route[1:]))
        if start in tap_nets:
            arrival_slow = number(slow[tap_nets[start]]["arrival_max_ps"])
            arrival_fast = number(fast[tap_nets[start]]["arrival_min_ps"])
            name = start
        else:
            arrival_slow, arrival_fast, name = flag_q_slow, flag_q_fast, "flag QN"
        gates = len(cells)
        setup_low = required_slow - (arrival_slow + WIRE_PS_PER_UM[0] * length + GATE_PS[0] * gates)
        setup_high = required_slow - (arrival_slow + WIRE_PS_PER_UM[1] * length + GATE_PS[1] * gates)
        hold = arrival_fast + HOLD_GATE_PS * gates - required_fast
        lines.append(f"{name:22}{target:18}{gates:6d}{length:8.1f}{arrival_slow:9.1f}{setup_low:11.1f}{setup_high:11.1f}{hold:8.1f}")
        if setup_high < 0:
            failed.append(f"new path from {name} to {target} may miss setup ({setup_high:.1f} ps)")
        if hold < 0:
            failed.append(f"new path from {name} to {target} may miss hold ({hold:.1f} ps)")
    lines += [f"The flag's required times are read_data[4]'s, moved by the difference of their clock arrivals, "
              f"and its clock to QN is that of {args.proxy_flop}.", ""]

    # REROUTED NETS
    new_nets = sorted({row["net"] for row in connections if row["net"].startswith(f"{args.fix}_")})
    tapped = sorted({row["net"] for row in connections if not row["net"].startswith(f"{args.fix}_")})
    ties = sorted({row["tie_net"] for row in picks.values()})
    rerouted = new_nets + tapped + ties
    lines += ["NETS THE FIX REROUTES",
              f"new nets ({len(new_nets)}): {' '.join(new_nets)}",
              f"existing nets that gain or lose pins ({len(tapped)}): {' '.join(tapped)}",
              f"tie nets that lose pins ({len(ties)}): {' '.join(ties)}",
              f"nets_rerouted: {len(rerouted)}", ""]

    # LAYERS
    vias = via_layers(args.def_file)
    used = set(TIE_LAYERS) | set(NEW_NET_LAYERS)
    lines += ["LAYERS", f"{'net':24}layers of its release 2.0 route"]
    for net in tapped + ties:
        if net not in layout.layers:
            failed.append(f"net {net} is not in the DEF")
            continue
        layers = set()
        for kind, name in layout.layers[net]:
            if kind == "layer":
                layers.add(name)
            elif name in vias:
                layers |= vias[name]
        used |= layers
        lines.append(f"{net:24}{' '.join(sorted(layers, key=DEF_LAYERS.index))}")
    lines += [f"tie cuts: {' '.join(sorted(TIE_LAYERS, key=DEF_LAYERS.index))}",
              f"new nets, assumed: {' '.join(sorted(NEW_NET_LAYERS, key=DEF_LAYERS.index))}",
              f"the fix changes: {' '.join(layer for layer in DEF_LAYERS if layer in used)}",
              f"the fix does not need: {' '.join(layer for layer in DEF_LAYERS if layer not in used)}", ""]

    lines += ["RESULT"] + [f"FAIL: {item}" for item in failed] + (["PASS"] if not failed else [])
    (plan / "plan.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def via_layers(def_path):
    """Layers of every via that the DEF or the tech LEF defines."""
    vias = {}
    tech = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    name = None
    for line in tech.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and len(words) >= 2 and words[0] == "LAYER":
            vias[name].add(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    with open(def_path) as handle:
        section = False
        for line in handle:
            if line.startswith("VIAS"):
                section = True
                continue
            if section and line.startswith("END VIAS"):
                break
            if section and "LAYERS" in line:
                words = line.split()
                at = words.index("LAYERS")
                vias[words[1]] = set(words[at + 1:at + 4])
    return {via: {layer for layer in layers if re.fullmatch(r"[MV]\d", layer)} for via, layers in vias.items()}


if __name__ == "__main__":
    sys.exit(main())
