#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import subprocess
import sys
import traceback
from collections import Counter, defaultdict

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
FLOPS = ("SDF", "DFF")
TIE_CELLS = ("TIELO", "TIEHI")

# ROUTED TILE UTILISATION
# The placed tile still grows by the clock tree and hold repair, from a few
# percent up to the 24% seen on other ASAP7 blocks.
PLACED_GROWTH_LIMIT = 1.24
ROUTED_TOLERANCE = 0.02

# TOP
CHANNEL_LIMIT_UM = 12.0
PIN_TOLERANCE_UM = 0.3

# SPARE CELLS
SPARE_COLUMNS = ["group", "instance", "cell", "x_um", "y_um", "clock", "chain", "tie_net"]
FIX_COLUMN = "fix"
FIX_NAME = re.compile(r"[A-Za-z][\w.]*")
TILE_GROUP = re.compile(r"r(\d+)c(\d+)")
SPINE_GROUP = re.compile(r"spine(\d\d)")
GRID_GROUPS = 4
SPINE_PITCH_UM = 30.0
NAMED_GROUPS = {
    "reg_port": "u_reg_frontend.",
    "sequencer": "u_sequencer.",
    "bus_hub": "u_tile_bus_hub.",
    "calibration": "u_calibration.",
}
CONFIG_GROUP = "reg_port"
DISTANCE_UM = {"tile": 15.3, "top": 22.0}
GRID_STEP_UM = 0.05
PLACE_TOLERANCE_UM = 0.005


class CannotRun(Exception):
    pass


def read_settings(path):
    names = [
        "tech_lef", "cell_lefs", "target_utilisation", "north_pins", "south_pins",
        "west_pins_above", "west_pins_below", "clock_port", "min_routing_layer",
        "max_routing_layer", "strap_layer", "scan_chains", "synchroniser_first_stage",
        "first_top_chain", "config_chain", "config_clock", "top_scan_pins", "tile_cell",
        "pin_layer_vertical", "pin_layer_horizontal", "bump_layer", "tile_pixel_bits",
        "tile_output_bits", "dont_use_cells", "spare_group_cells", "spare_distance_um", "spare_grid",
        "spare_pitch", "spare_anchors", "tile_columns", "tile_rows", "clock_edge", "die_limit",
    ]
    script = f"source {{{path}}}\n" + "".join(
        f'if {{[info exists {name}]}} {{ puts "{name}\\t[join ${name} \\t]" }}\n' for name in names)
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode:
        raise CannotRun(f"settings {path}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        name, *words = line.split("\t")
        settings[name] = words
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
                "class": (re.search(r"CLASS ([\w ]+?) ;", body) or [None, ""])[1],
            }
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"DEF {path}: {error}")
    design = {"components": {}, "unplaced": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun(f"DEF {path} has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, step / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][plain(name)] = {
                "master": master, "x": int(x) / scale, "y": int(y) / scale, "orientation": orientation,
                "status": status}
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            design["unplaced"][plain(match.group(1))] = match.group(2)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        design["pins"][plain(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "special": special,
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d|Pad)\b", section.group(1)))

    # The connections of a net come before its first property. Wires follow
    # as points in the same parentheses, so they are read only for layers.
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["wire_layers"] = set()
    for entry in (section.group(1) if section else "").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = re.split(r"\s\+\s", entry, maxsplit=1)
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
        design["nets"][plain(name.group(1))] = connections
        if len(head) > 1:
            design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", head[1]))
    return design


def port_matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_index(layer):
    return LAYERS.index(layer) if layer in LAYERS else len(LAYERS)


def core_box(design):
    if not design["rows"]:
        raise CannotRun("DEF has no rows")
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.27)
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)


def cell_area(design, masters):
    """Area of the standard cells, without fill and hardened blocks."""
    return sum(masters[part["master"]]["width"] * masters[part["master"]]["height"]
               for part in design["components"].values()
               if not part["master"].startswith(("FILLER", "DECAP"))
               and not masters[part["master"]]["class"].startswith("BLOCK"))


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, inst):
        part = self.design["components"].get(inst)
        return part["master"] if part else self.design["unplaced"][inst]

    def direction(self, inst, pin):
        return self.masters.get(self.master(inst), {}).get("pins", {}).get(pin)

    def loads(self, net, pin_name, parity=False):
        """Pins called pin_name and ports that the net reaches through buffers and inverters."""
        found = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inversions))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                master = self.master(inst)
                if pin == pin_name:
                    found.append((inst, pin, inversions))
                elif master.startswith(PASS_THROUGH):
                    step = 1 if master.startswith(INVERTING) else 0
                    for (other, out), next_net in self.outputs(inst):
                        queue.append((next_net, inversions + step))
        return found

    def outputs(self, inst):
        for pin, direction in self.masters.get(self.master(inst), {}).get("pins", {}).items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                yield (inst, pin), self.net_of[(inst, pin)]

    def clock_domains(self, ports):
        """The clock ports that reach each flop's CLK, through the tree's buffers and the clock gates."""
        domains = defaultdict(set)
        for port in ports:
            pending = [self.net_of.get(("PIN", port))]
            seen = set()
            while pending:
                net = pending.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for inst, pin in self.design["nets"].get(net, []):
                    if inst == "PIN" or self.direction(inst, pin) != "INPUT":
                        continue
                    master = self.master(inst)
                    if master.startswith(PASS_THROUGH) or (master.startswith(CLOCK_GATES) and pin == "CLK"):
                        pending.extend(next_net for _, next_net in self.outputs(inst))
                    elif master.startswith(FLOPS) and pin == "CLK":
                        domains[inst].add(port)
        return domains

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst
        return None

    def neighbour_flops(self, inst):
        """Flops that feed the D pin of a flop, and flops that its output
        feeds other than on their scan input, through any logic."""
        found = set()
        pending = [self.net_of.get((inst, "D"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = self.driver(net)
            if source is None:
                continue
            master = self.master(source)
            if master.startswith(FLOPS):
                found.add(source)
            elif not self.masters.get(master, {}).get("class", "").startswith("BLOCK"):
                pending.extend(self.net_of.get((source, pin)) for pin, direction
                               in self.masters.get(master, {}).get("pins", {}).items() if direction == "INPUT")
        pending = [next_net for _, next_net in self.outputs(inst)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.design["nets"].get(net, []):
                if load == "PIN" or self.direction(load, pin) != "INPUT":
                    continue
                master = self.master(load)
                if master.startswith(FLOPS):
                    if pin not in ("SI", "SE", "CLK"):
                        found.add(load)
                elif not master.startswith(CLOCK_GATES) and not self.masters[master]["class"].startswith("BLOCK"):
                    pending.extend(next_net for _, next_net in self.outputs(load))
        found.discard(inst)
        return found

    def scan_only(self, net):
        """Whether a net reaches nothing but scan inputs and ports, through buffers and inverters."""
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN" or self.direction(inst, pin) != "INPUT":
                    continue
                master = self.master(inst)
                if master.startswith(PASS_THROUGH):
                    pending.extend(next_net for _, next_net in self.outputs(inst))
                elif pin != "SI":
                    return False
        return True


def check_tile(design, masters, settings, stage, faults):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    # OUTLINE AND UTILISATION
    if abs(width - height) > 0.01:
        faults.append(f"outline is {width:.2f} x {height:.2f} um, not square")
    core_x0, core_y0, core_x1, core_y1 = core_box(design)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    if abs((core_x1 - core_x0) - (core_y1 - core_y0)) > 0.6:
        faults.append(f"core is {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, not square")
    utilisation = cell_area(design, masters) / core_area
    target = float(settings["target_utilisation"][0])
    print(f"utilisation {100 * utilisation:.1f}% of a {core_area:.0f} um2 core, target {100 * target:.0f}% routed")
    if abs(target - 0.58) > 1e-9:
        faults.append(f"settings aim at {100 * target:.0f}% utilisation, the specification's is 58%")
    if stage == "placed":
        if utilisation > target:
            faults.append(f"placed utilisation {100 * utilisation:.1f}% is over the routed target")
        if utilisation * PLACED_GROWTH_LIMIT < target:
            faults.append(f"placed utilisation {100 * utilisation:.1f}% cannot grow to {100 * target:.0f}%")
    elif abs(utilisation - target) > ROUTED_TOLERANCE:
        faults.append(f"routed utilisation {100 * utilisation:.1f}% is not {100 * target:.0f}%")

    # PIN SIDES
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    groups = {
        "north": settings["north_pins"],
        "south": settings["south_pins"],
        "west": settings["west_pins_above"] + settings["west_pins_below"] + settings["clock_port"],
    }
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        sides = [side for side, patterns in groups.items() if port_matches(name, patterns)]
        if len(sides) != 1:
            faults.append(f"pin {name} belongs to {len(sides)} edges in the settings")
            continue
        edge = {"north": abs(pin["y"] - y1), "south": abs(pin["y"] - y0), "west": abs(pin["x"] - x0)}
        if edge[sides[0]] > PIN_TOLERANCE_UM:
            faults.append(f"pin {name} is at ({pin['x']:.2f}, {pin['y']:.2f}), not on the {sides[0]} edge")
    clock = settings["clock_port"][0]
    if clock in signal_pins and signal_pins[clock]["y"] is not None:
        middle = (y0 + y1) / 2
        if abs(signal_pins[clock]["y"] - middle) > 1.0:
            faults.append(f"clock pin {clock} is at y {signal_pins[clock]['y']:.2f}, not at the middle {middle:.2f}")
    else:
        faults.append(f"clock pin {clock} is missing")

    # LAYERS
    if settings["max_routing_layer"][0] != "M5" or settings["min_routing_layer"][0] not in LAYERS[:5]:
        faults.append(f"settings route on {settings['min_routing_layer'][0]} to {settings['max_routing_layer'][0]}, not within M1 to M5")
    used = {pin["layer"] for pin in design["pins"].values() if pin["layer"]} | design["special_layers"] | design["wire_layers"]
    above = sorted(layer for layer in used if layer_index(layer) > layer_index("M5"))
    if above:
        faults.append(f"the tile uses {', '.join(above)}, above M5")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    if supply_layers != {settings["strap_layer"][0]}:
        faults.append(f"supply pins are on {sorted(supply_layers)}, not on the {settings['strap_layer'][0]} straps")


def read_chain_file(path):
    chains = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"chain list {path}: {error}")
    if not lines or lines[0].split("\t")[:3] != ["chain", "position", "instance"]:
        raise CannotRun(f"chain list {path} has no header chain, position, instance")
    for number, line in enumerate(lines[1:], start=2):
        try:
            chain, position, inst = line.split("\t")
            chains[int(chain)].append((int(position), inst))
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    return chains


def chain_clocks(settings, level):
    """Each chain of the level and the clock of its flops."""
    clock = settings["clock_port"][0]
    if level == "tile":
        return {chain: clock for chain in range(int(settings["scan_chains"][0]))}
    first = int(settings["first_top_chain"][0])
    config = int(settings["config_chain"][0])
    clocks = {chain: clock for chain in range(first, config)}
    clocks[config] = settings["config_clock"][0]
    return clocks


def check_chains(design, netlist, settings, chains, clocks, domains, faults):
    flops = {name for name, part in design["components"].items() if part["master"].startswith("SDF")}
    listed = [inst for chain in chains.values() for _, inst in chain]

    if sorted(chains) != sorted(clocks):
        faults.append(f"scan chains {sorted(chains)} listed, {min(clocks)} to {max(clocks)} wanted")
    if len(listed) != len(set(listed)):
        faults.append("a flop is listed on more than one chain position")
    if set(listed) != flops:
        missing = sorted(flops - set(listed))
        extra = sorted(set(listed) - flops)
        faults.append(f"chains miss {len(missing)} scan flops {missing[:3]} and list {len(extra)} others {extra[:3]}")
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    print(f"scan chains {len(chains)}, lengths {lengths}")

    # Chains of the core clock must be balanced. The configuration chain holds
    # whatever the cfg_clk domain has.
    core = settings["clock_port"][0]
    balanced = [len(chains[chain]) for chain in sorted(chains) if clocks.get(chain) == core]
    if balanced and max(balanced) - min(balanced) > 1:
        faults.append(f"chain lengths {balanced} are not balanced")

    # CLOCK OF EACH CHAIN
    unclocked = sorted(flop for flop in flops if not domains.get(flop))
    if unclocked:
        faults.append(f"{len(unclocked)} scan flops are reached by no clock port: {unclocked[:3]}")
    for chain in sorted(set(chains) & set(clocks)):
        strangers = sorted(inst for _, inst in chains[chain] if domains.get(inst, set()) - {clocks[chain]})
        if strangers:
            faults.append(f"chain {chain} is on {clocks[chain]}, but {len(strangers)} of its flops are clocked "
                          f"otherwise: {strangers[:3]}")

    # CONNECTIONS
    for chain in sorted(chains):
        order = [inst for _, inst in sorted(chains[chain])]
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            continue
        for position, inst in enumerate(order):
            reached = {load[0] for load in netlist.loads(net, "SI") if load[0] != "PIN"}
            if reached != {inst}:
                faults.append(f"chain {chain} position {position}: SI of {sorted(reached)[:3]} reached, {inst} wanted")
                break
            net = netlist.net_of.get((inst, "QN"))
            if net is None:
                faults.append(f"chain {chain}: {inst} drives nothing")
                break
        else:
            ends = netlist.loads(net, "SI")
            if ("PIN", f"scan_out[{chain}]") not in {(load[0], load[1]) for load in ends}:
                faults.append(f"chain {chain} does not end on scan_out[{chain}]")
            if any(load[0] != "PIN" for load in ends):
                faults.append(f"chain {chain} goes on past its last flop")
        pattern = settings.get("synchroniser_first_stage", [""])[0]
        if pattern and order and fnmatch.fnmatchcase(order[-1], pattern):
            faults.append(f"chain {chain} ends on a synchroniser's first stage, {order[-1]}")

    # Every scan flop's SE and every clock gate's test enable is on scan_en, not inverted.
    enable_net = netlist.net_of.get(("PIN", "scan_en"))
    reached = {load[0] for load in netlist.loads(enable_net, "SE") if load[2] % 2 == 0} if enable_net else set()
    gates = {name for name, part in design["components"].items() if part["master"].startswith("ICG")}
    loose = sorted((flops | gates) - reached)
    if loose:
        faults.append(f"{len(loose)} scan flops or clock gates are not enabled by scan_en: {loose[:3]}")


def tile_array(design, masters, settings):
    """The tiles' columns (left x) and rows (lower y, north first), and the tile size."""
    tile_cell = settings.get("tile_cell", ["twc_tile"])[0]
    tiles = [part for part in design["components"].values() if part["master"] == tile_cell]
    if tile_cell not in masters:
        raise CannotRun(f"no LEF for {tile_cell}")
    columns = sorted({round(tile["x"], 3) for tile in tiles})
    rows = sorted({round(tile["y"], 3) for tile in tiles}, reverse=True)
    return tiles, columns, rows, masters[tile_cell]["width"], masters[tile_cell]["height"]


def check_die(design, settings, faults):
    """The outline against the slot that a chip reserves for the level, where the settings give one."""
    if "die_limit" not in settings:
        return
    x0, y0, x1, y1 = design["die"]
    width_limit, height_limit = (float(value) for value in settings["die_limit"])
    print(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, slot {width_limit:.2f} x {height_limit:.2f} um")
    if x1 - x0 > width_limit:
        faults.append(f"die is {x1 - x0:.2f} um wide, over the slot's {width_limit:.2f} um")
    if y1 - y0 > height_limit:
        faults.append(f"die is {y1 - y0:.2f} um high, over the slot's {height_limit:.2f} um")


def check_top(design, masters, settings, faults):
    check_die(design, settings, faults)
    tile_columns = int(settings["tile_columns"][0])
    tile_rows = int(settings["tile_rows"][0])
    tiles, columns, rows, width, height = tile_array(design, masters, settings)
    if len(tiles) != tile_rows * tile_columns:
        faults.append(f"{len(tiles)} tiles placed, {tile_rows * tile_columns} wanted")
        return None
    if len({tile["orientation"] for tile in tiles}) != 1:
        faults.append("tiles are not all in one orientation")
    if len(columns) != tile_columns or len(rows) != tile_rows:
        faults.append(f"tiles stand in {len(columns)} columns and {len(rows)} rows, "
                      f"not a {tile_rows} x {tile_columns} array")
        return None

    # The spine takes the place of the channel between the two middle rows,
    # counted from the north.
    above, below = tile_rows // 2 - 1, tile_rows // 2
    gaps = [right - left - width for left, right in zip(columns, columns[1:])]
    gaps += [upper - lower - height for upper, lower in zip(rows, rows[1:]) if (upper, lower) != (rows[above], rows[below])]
    print(f"channels {', '.join(f'{gap:.2f}' for gap in gaps)} um")
    for gap in gaps:
        if gap < 0 or gap > CHANNEL_LIMIT_UM:
            faults.append(f"a channel of {gap:.2f} um, outside 0 to {CHANNEL_LIMIT_UM} um")

    x0, _, x1, _ = design["die"]
    spine = (x0, rows[below] + height, x1, rows[above])
    print(f"spine {spine[3] - spine[1]:.2f} um high, from y {spine[1]:.2f} to {spine[3]:.2f} um")
    if spine[3] <= spine[1]:
        faults.append(f"tile rows {above} and {below} leave no spine between them")
        return None
    check_top_pins(design, settings, columns, width, spine, faults)
    check_top_layers(design, settings, faults)
    return spine


def top_port_matches(name, patterns):
    """Settings name top ports exactly (scan_in[64]) or by pattern (reg_addr*) or by bus (pix_data)."""
    bus = re.sub(r"\[\d+\]$", "", name)
    return any(name == pattern or bus == pattern or
               fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def check_top_pins(design, settings, columns, width, spine, faults):
    x0, y0, x1, y1 = design["die"]
    vertical = settings["pin_layer_vertical"][0]
    horizontal = settings["pin_layer_horizontal"][0]
    groups = {
        "north": (settings["north_pins"], vertical),
        "south": (settings["south_pins"], vertical),
        "west": (settings["west_pins_above"] + settings["west_pins_below"], horizontal),
        "east": (settings["top_scan_pins"] + ["scan_in*", "scan_out*"], horizontal),
    }
    bits = {"north": int(settings["tile_pixel_bits"][0]), "south": int(settings["tile_output_bits"][0])}
    clock = settings["clock_port"][0]

    # PIN SIDES AND LAYERS
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in sorted(signal_pins.items()):
        if name == clock:
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        sides = [side for side, (patterns, _) in groups.items() if top_port_matches(name, patterns)]
        if len(sides) != 1:
            faults.append(f"pin {name} belongs to {len(sides)} edges in the settings")
            continue
        side = sides[0]
        edge = {"north": abs(pin["y"] - y1), "south": abs(pin["y"] - y0),
                "west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1)}
        if edge[side] > PIN_TOLERANCE_UM:
            faults.append(f"pin {name} is at ({pin['x']:.2f}, {pin['y']:.2f}), not on the {side} edge")
        if pin["layer"] != groups[side][1]:
            faults.append(f"pin {name} is on {pin['layer']}, not on {groups[side][1]}")

        # Pixel and output bits stand above and below their own tile's column.
        index = re.search(r"\[(\d+)\]$", name)
        if side in bits and index:
            column = (int(index.group(1)) // bits[side]) % len(columns)
            left = columns[column]
            if not left <= pin["x"] <= left + width:
                faults.append(f"pin {name} at x {pin['x']:.2f} is not over tile column {column} "
                              f"({left:.2f} to {left + width:.2f})")
        if side == "east" and name in settings["top_scan_pins"] and not spine[1] <= pin["y"] <= spine[3]:
            faults.append(f"pin {name} at y {pin['y']:.2f} is not beside the spine")

    if clock not in signal_pins or signal_pins[clock]["y"] is None:
        faults.append(f"clock pin {clock} is missing")
    else:
        check_clock_pin(design, settings, signal_pins[clock], columns, width, spine, faults)


def check_clock_pin(design, settings, pin, columns, width, spine, faults):
    """The clock enters on the edge that clock_edge names: on the west edge on
    the spine's centre line, or on the south edge over the channel between
    the two middle tile columns, where no tile pin lies."""
    x0, y0, x1, y1 = design["die"]
    clock = settings["clock_port"][0]
    edge = settings.get("clock_edge", ["west"])[0]
    layers = {"west": settings["pin_layer_horizontal"][0], "south": settings["pin_layer_vertical"][0]}
    if edge not in layers:
        raise CannotRun(f"clock_edge {edge}: the check knows a clock on the west or the south edge")
    distances = {"north": abs(pin["y"] - y1), "south": abs(pin["y"] - y0),
                 "west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1)}
    nearest = min(distances, key=distances.get)
    if distances[edge] > PIN_TOLERANCE_UM:
        where = f"the {nearest} edge" if distances[nearest] <= PIN_TOLERANCE_UM else "no edge"
        faults.append(f"clock pin {clock} enters on {where}, not on the {edge} edge, "
                      f"at ({pin['x']:.2f}, {pin['y']:.2f})")
        return
    if pin["layer"] != layers[edge]:
        faults.append(f"clock pin {clock} is on {pin['layer']}, not on {layers[edge]}")

    if edge == "west":
        centre = (spine[1] + spine[3]) / 2
        if abs(pin["y"] - centre) > 1.0:
            faults.append(f"clock pin {clock} is at y {pin['y']:.2f}, not on the spine's centre line {centre:.2f}")
        return
    middle = len(columns) // 2
    left, right = columns[middle - 1] + width, columns[middle]
    if not left < pin["x"] < right:
        over = [column for column, start in enumerate(columns) if start <= pin["x"] <= start + width]
        place = f"over tile column {over[0]}" if over else "beside the middle channel"
        faults.append(f"clock pin {clock} at x {pin['x']:.2f} is {place}, not over the channel between tile "
                      f"columns {middle - 1} and {middle} ({left:.2f} to {right:.2f})")


def check_top_layers(design, settings, faults):
    top = settings["max_routing_layer"][0]
    if top != "M7" or layer_index(settings["min_routing_layer"][0]) > layer_index(top):
        faults.append(f"settings route on {settings['min_routing_layer'][0]} to {top}, not within M1 to M7")
    signal = {pin["layer"] for pin in design["pins"].values() if pin["layer"] and not pin["special"]}
    above = sorted(layer for layer in signal | design["wire_layers"] if layer_index(layer) > layer_index("M7"))
    if above:
        faults.append(f"signals use {', '.join(above)}, above M7")
    above = sorted(layer for layer in design["special_layers"] if layer_index(layer) > layer_index("M9"))
    if above:
        faults.append(f"the power grid uses {', '.join(above)}, above M9")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    if supply_layers != {settings["bump_layer"][0]}:
        faults.append(f"supply pins are on {sorted(supply_layers)}, not on {settings['bump_layer'][0]}")


# SPARE CELLS

# A list written after a fix has a last column naming the fix that used each
# spare, or - for a spare still free. A list without it has no used spare.
def read_spares(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"spare list {path}: {error}")
    header = lines[0].split("\t") if lines else []
    if header not in (SPARE_COLUMNS, SPARE_COLUMNS + [FIX_COLUMN]):
        raise CannotRun(f"spare list {path} has no header {', '.join(SPARE_COLUMNS)}[, {FIX_COLUMN}]")
    spares = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CannotRun(f"{path}:{number}: {len(fields)} fields, {len(header)} wanted")
        row = dict(zip(header, fields))
        row.setdefault(FIX_COLUMN, "-")
        if row[FIX_COLUMN] != "-" and not FIX_NAME.fullmatch(row[FIX_COLUMN]):
            raise CannotRun(f"{path}:{number}: '{row[FIX_COLUMN]}' is not the name of a fix")
        try:
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
        except ValueError:
            raise CannotRun(f"{path}:{number}: placement ({fields[3]}, {fields[4]}) is not in um")
        spares.append(row)
    return spares


def group_cells(settings, masters):
    """The cells of one group. spare_group_cells names each cell, optionally with
    a kind before it and a count after it (nand2 NAND2x1_ASAP7_75t_L 2)."""
    if "spare_group_cells" not in settings:
        raise CannotRun("the settings have no spare_group_cells")
    words = " ".join(settings["spare_group_cells"]).split()
    wanted_cells = Counter()
    position = 0
    while position < len(words):
        if words[position] not in masters and position + 1 < len(words) and words[position + 1] in masters:
            position += 1
        cell = words[position]
        if cell not in masters:
            raise CannotRun(f"spare_group_cells names {cell}, which no LEF holds")
        count = 1
        if position + 1 < len(words) and words[position + 1].isdigit():
            position += 1
            count = int(words[position])
        wanted_cells[cell] += count
        position += 1
    if not wanted_cells:
        raise CannotRun("spare_group_cells is empty")
    return wanted_cells


def kind(master):
    if master.startswith(FLOPS):
        return "flop"
    if master.startswith(TIE_CELLS):
        return "tie"
    return "gate"


def describe(cells):
    return ", ".join(f"{count} x {cell}" for cell, count in sorted(cells.items())) or "nothing"


def check_spare_list(spares, wanted_cells, settings, level, chains, masters, spine, faults):
    """Groups, their contents, names, clocks and chains as the list gives them."""
    groups = defaultdict(list)
    for row in spares:
        groups[row["group"]].append(row)

    # GROUP COUNT
    if level == "tile" and settings.get("spare_grid", [str(GRID_GROUPS)])[0] != str(GRID_GROUPS):
        faults.append(f"settings ask for a {settings['spare_grid'][0]} x {settings['spare_grid'][0]} grid of spare "
                      f"groups, the specification's is {GRID_GROUPS} x {GRID_GROUPS}")
    if level == "top" and float(settings.get("spare_pitch", [SPINE_PITCH_UM])[0]) > SPINE_PITCH_UM:
        faults.append(f"settings space the spine's spare groups {settings['spare_pitch'][0]} um apart, "
                      f"more than {SPINE_PITCH_UM:.0f} um")
    if level == "tile":
        wanted = {f"r{row}c{column}" for row in range(GRID_GROUPS) for column in range(GRID_GROUPS)}
        missing = sorted(wanted - set(groups))
        if missing or len(groups) != len(wanted):
            faults.append(f"{len(groups)} spare groups, {len(wanted)} wanted"
                          + (f" (missing {', '.join(missing)})" if missing else ""))
        strangers = sorted(set(groups) - wanted)
    else:
        spine_groups = sorted(name for name in groups if SPINE_GROUP.fullmatch(name))
        numbers = [int(name[len("spine"):]) for name in spine_groups]
        if numbers != list(range(len(numbers))):
            faults.append(f"spine groups are not numbered from 00 without gaps: {', '.join(spine_groups)}")
        if spine is not None:
            length = spine[2] - spine[0]
            wanted = math.ceil(length / SPINE_PITCH_UM - 1e-6)
            if len(spine_groups) < wanted:
                faults.append(f"{len(spine_groups)} spine groups, at least {wanted} wanted for {length:.2f} um of "
                              f"spine at a pitch of {SPINE_PITCH_UM:.0f} um")
        for name in sorted(set(NAMED_GROUPS) - set(groups)):
            faults.append(f"spare group {name} is missing")
        strangers = sorted(set(groups) - set(spine_groups) - set(NAMED_GROUPS))
    if strangers:
        faults.append(f"spare groups of unknown names: {', '.join(strangers)}")

    # CONTENTS AND NAMES
    names = Counter(row["instance"] for row in spares)
    twice = sorted(name for name, count in names.items() if count > 1)
    if twice:
        faults.append(f"spares listed twice: {', '.join(twice[:3])}")
    dont_use = settings.get("dont_use_cells", [])
    for cell in sorted(wanted_cells):
        if port_matches(cell, dont_use):
            faults.append(f"spare cell {cell} is on the dont-use list")
    for group, rows in sorted(groups.items()):
        cells = Counter(row["cell"] for row in rows)
        if cells != wanted_cells:
            differences = []
            if wanted_cells - cells:
                differences.append(f"lacks {describe(wanted_cells - cells)}")
            if cells - wanted_cells:
                differences.append(f"has {describe(cells - wanted_cells)} beyond spare_group_cells")
            faults.append(f"group {group} {' and '.join(differences)}")
        for row in rows:
            if not row["instance"].startswith(f"spare_{group}_"):
                faults.append(f"spare {row['instance']} of group {group} is not named spare_{group}_*")

    # CLOCKS AND CHAINS
    core = settings["clock_port"][0]
    config = settings.get("config_clock", [core])[0]
    chain_of = {inst: chain for chain, members in chains.items() for _, inst in members}
    for row in spares:
        name = row["instance"]
        if row["cell"] not in masters:
            faults.append(f"spare {name} is listed as {row['cell']}, which no LEF holds")
            continue
        if kind(row["cell"]) == "flop":
            wanted = config if level == "top" and row["group"] == CONFIG_GROUP else core
            if row["clock"] != wanted:
                faults.append(f"spare flop {name} is listed on {row['clock']}, not on {wanted}")
            if row["chain"] != str(chain_of.get(name, "-")):
                faults.append(f"spare flop {name} is listed on chain {row['chain']}, "
                              f"the chain list has it on {chain_of.get(name, 'none')}")
            # A used spare lists its group's tie net while one of its
            # inputs is still tied, and "-" once none is.
            if row["tie_net"] == "-" and row.get(FIX_COLUMN, "-") == "-":
                faults.append(f"spare flop {name} has no tie net listed")
        else:
            if row["clock"] != "-" or row["chain"] != "-":
                faults.append(f"spare {name} is not a flop but has clock {row['clock']} and chain {row['chain']}")
            if row.get(FIX_COLUMN, "-") != "-":
                if kind(row["cell"]) == "tie":
                    faults.append(f"spare {name} is a tie cell and is marked as used by {row[FIX_COLUMN]}")
            elif (kind(row["cell"]) == "tie") != (row["tie_net"] == "-"):
                faults.append(f"spare {name} lists tie net {row['tie_net']}")
    return groups


def on_site(part, rows):
    for x0, y0, x1, step in rows:
        if abs(part["y"] - y0) < PLACE_TOLERANCE_UM and x0 - PLACE_TOLERANCE_UM <= part["x"] < x1:
            offset = (part["x"] - x0) / step
            if abs(offset - round(offset)) * step < PLACE_TOLERANCE_UM:
                return True
    return False


def overlapping(names, components, masters):
    """Other cells that each of the named cells overlaps, row by row."""
    by_row = defaultdict(list)
    for name, part in components.items():
        master = masters[part["master"]]
        if not master["class"].startswith("BLOCK"):
            by_row[round(part["y"], 3)].append((part["x"], part["x"] + master["width"], name))
    found = defaultdict(list)
    for name in names:
        part = components.get(name)
        if part is None:
            continue
        x0, x1 = part["x"], part["x"] + masters[part["master"]]["width"]
        for other_x0, other_x1, other in by_row[round(part["y"], 3)]:
            if other != name and other_x0 < x1 - PLACE_TOLERANCE_UM and x0 < other_x1 - PLACE_TOLERANCE_UM:
                found[name].append(other)
    return found


def check_spare_layout(spares, design, netlist, masters, domains, faults):
    """Each listed spare against the layout: cell, place, status and connections."""
    components = design["components"]
    listed = {row["instance"] for row in spares}
    for name in sorted(set(components) | set(design["unplaced"])):
        if name.startswith("spare_") and name not in listed:
            faults.append(f"spare {name} is in the layout but not on the list")

    tie_group = {}
    for row in spares:
        if kind(row["cell"]) == "tie" and row["instance"] in components:
            for _, net in netlist.outputs(row["instance"]):
                tie_group[net] = (row["group"], row["instance"])
    group_of = {row["instance"]: row["group"] for row in spares}
    untied = defaultdict(list)
    unmarked = set()
    overlaps = overlapping(listed, components, masters)

    for row in spares:
        name = row["instance"]
        part = components.get(name)
        if part is None:
            where = "unplaced" if name in design["unplaced"] else "missing"
            faults.append(f"spare {name} of group {row['group']} is {where} in the layout")
            continue
        if part["master"] != row["cell"]:
            faults.append(f"spare {name} is {part['master']} in the layout, listed as {row['cell']}")
            continue
        if abs(part["x"] - row["x_um"]) > PLACE_TOLERANCE_UM or abs(part["y"] - row["y_um"]) > PLACE_TOLERANCE_UM:
            faults.append(f"spare {name} is at ({part['x']:.2f}, {part['y']:.2f}), listed at "
                          f"({row['x_um']:.2f}, {row['y_um']:.2f})")
        if part["status"] != "FIXED":
            faults.append(f"spare {name} is {part['status']}, not fixed")
        if not on_site(part, design["rows"]):
            faults.append(f"spare {name} at ({part['x']:.3f}, {part['y']:.3f}) is not on a site of a row")
        for other in overlaps.get(name, []):
            faults.append(f"spare {name} overlaps {other}")

        pins = masters[part["master"]]["pins"]
        cell_kind = kind(part["master"])
        used = row[FIX_COLUMN] != "-"
        if cell_kind == "tie":
            outputs = list(netlist.outputs(name))
            if len(outputs) != 1:
                faults.append(f"tie cell {name} drives {len(outputs)} nets")
            for _, net in outputs:
                strangers = sorted(inst for inst, pin in design["nets"][net]
                                   if inst != name and group_of.get(inst) != row["group"])
                if strangers and not used:
                    faults.append(f"tie net {net} of group {row['group']} reaches {', '.join(strangers[:3])}")
                    unmarked.add(name)
            continue

        if cell_kind == "flop":
            clocks = domains.get(name, set())
            if clocks != {row["clock"]}:
                faults.append(f"spare flop {name} is clocked by {', '.join(sorted(clocks)) or 'no clock port'}, "
                              f"listed on {row['clock']}")

        # USED SPARES
        # A fix rewires a spare in place. Its inputs and outputs are free, but
        # a flop must stay in the clock domain of the logic that it joins.
        if used:
            if cell_kind == "flop":
                strangers = sorted(flop for flop in netlist.neighbour_flops(name)
                                   if domains.get(flop) and domains[flop] != clocks)
                if strangers:
                    faults.append(f"spare flop {name}, used by {row[FIX_COLUMN]} on {', '.join(sorted(clocks))} "
                                  f"(chain {row['chain']}), joins {len(strangers)} flops of another clock: "
                                  f"{', '.join(strangers[:3])}")
            continue

        # Gates have every input tied. Flops have D tied, and their clock,
        # scan enable and scan input on the tree and the chain.
        tied = [pin for pin, direction in pins.items() if direction == "INPUT"]
        if cell_kind == "flop":
            tied = ["D"]
        tie_net = plain(row["tie_net"])
        for pin in tied:
            net = netlist.net_of.get((name, pin))
            if net is None:
                faults.append(f"spare {name} has input {pin} open")
            elif net != tie_net:
                faults.append(f"spare {name} has input {pin} on {net}, not on its tie net {tie_net}")
                unmarked.add(name)
        owner = tie_group.get(tie_net)
        if owner is None:
            untied[tie_net].append(name)
        elif owner[0] != row["group"]:
            faults.append(f"spare {name} of group {row['group']} is tied by {owner[1]} of group {owner[0]}")

        for (_, pin), net in netlist.outputs(name):
            others = [connection for connection in design["nets"][net] if connection != (name, pin)]
            if cell_kind == "flop" and pin == "QN":
                if not netlist.scan_only(net):
                    faults.append(f"spare flop {name} drives more than the next scan input")
                    unmarked.add(name)
            elif others:
                faults.append(f"spare {name} output {pin} is on {net} with {len(others)} other pins")
                unmarked.add(name)
    for net, names in sorted(untied.items()):
        others = f" and {len(names) - 1} more" if len(names) > 1 else ""
        faults.append(f"tie net {net} of {names[0]}{others} is driven by no listed tie cell")
    for name in sorted(unmarked):
        faults.append(f"spare {name} is wired into the logic but not marked as used by a fix")


def cell_boxes(parts, masters):
    return [(part["x"], part["y"], part["x"] + masters[part["master"]]["width"],
             part["y"] + masters[part["master"]]["height"]) for part in parts]


def farthest_point(region, boxes):
    """The point of a region whose Manhattan distance to the nearest box is largest, on a fine grid."""
    x0, y0, x1, y1 = region
    xs = numpy.linspace(x0, x1, int(math.ceil((x1 - x0) / GRID_STEP_UM)) + 1)
    ys = numpy.linspace(y0, y1, int(math.ceil((y1 - y0) / GRID_STEP_UM)) + 1)
    nearest = numpy.full((len(ys), len(xs)), numpy.inf)
    for bx0, by0, bx1, by1 in boxes:
        across = numpy.maximum(numpy.maximum(bx0 - xs, xs - bx1), 0.0)
        up = numpy.maximum(numpy.maximum(by0 - ys, ys - by1), 0.0)
        numpy.minimum(nearest, up[:, None] + across[None, :], out=nearest)
    row, column = numpy.unravel_index(numpy.argmax(nearest), nearest.shape)
    return float(nearest[row, column]), float(xs[column]), float(ys[row])


def box_distance(box, x, y):
    return max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)


def centre(boxes):
    return (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
            sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))


def grid_counting(placed, region):
    """The edge that rows of the tile's grid are counted from, if every group
    lies nearest the grid point that its name gives."""
    side = (region[2] - region[0]) / GRID_GROUPS
    for origin in ("south", "north"):
        points = {}
        for row in range(GRID_GROUPS):
            y = region[1] + (row + 0.5) * side if origin == "south" else region[3] - (row + 0.5) * side
            for column in range(GRID_GROUPS):
                points[(row, column)] = (region[0] + (column + 0.5) * side, y)
        misplaced = 0
        for group, boxes in placed.items():
            match = TILE_GROUP.fullmatch(group)
            if not match:
                continue
            x, y = centre(boxes)
            nearest = min(points, key=lambda key: abs(points[key][0] - x) + abs(points[key][1] - y))
            misplaced += nearest != (int(match.group(1)), int(match.group(2)))
        if not misplaced:
            return origin
    return None


def anchors(settings):
    """The cells that each named group serves, from spare_anchors or else by module."""
    words = settings.get("spare_anchors", [])
    patterns = dict(zip(words[0::2], words[1::2]))
    return {group: patterns.get(group, prefix + "*") for group, prefix in NAMED_GROUPS.items()}


# Distances run to the nearest edge of the nearest spare cell, not to a group's
# centre, because the tile's grid puts the core's corners 15.32 um from the
# nearest centre, just over the 15.3 um rule.
def check_spare_spacing(groups, design, masters, settings, level, spine, faults):
    """Coverage of the core (tile) or the spine (top) by the groups as placed."""
    limit = float(settings.get("spare_distance_um", [DISTANCE_UM[level]])[0])
    placed = {}
    for group, rows in groups.items():
        parts = [design["components"][row["instance"]] for row in rows if row["instance"] in design["components"]]
        parts = [part for part in parts if part["master"] in masters]
        if parts:
            placed[group] = cell_boxes(parts, masters)
    if not placed:
        faults.append("no spare cell is placed")
        return None

    if level == "tile":
        region = core_box(design)
        counting = grid_counting(placed, region)
        if counting:
            print(f"spare groups on a {GRID_GROUPS} x {GRID_GROUPS} grid, rows counted from the {counting}")
        else:
            faults.append("spare groups do not lie at the grid points that their names give")
    else:
        if spine is None:
            faults.append("the spare groups cannot be measured without a spine")
            return None
        region = spine
        spine_groups = sorted(group for group in placed if SPINE_GROUP.fullmatch(group))
        positions = [centre(placed[group])[0] for group in spine_groups]
        if positions != sorted(positions):
            faults.append(f"spine groups are not numbered from west to east: {', '.join(spine_groups)}")
        elif positions:
            pitches = [east - west for west, east in zip(positions, positions[1:])]
            print(f"spine groups {len(positions)}, pitch up to {max(pitches, default=0):.2f} um, "
                  f"{positions[0] - region[0]:.2f} and {region[2] - positions[-1]:.2f} um from the spine's ends")

        # The named groups are reported with their distance from the cells
        # that they serve. Only the spine's rule is enforced on them, because
        # the sequencer's copies spread along the whole spine.
        beside = []
        for group, pattern in sorted(anchors(settings).items()):
            served = cell_boxes([part for name, part in design["components"].items()
                                 if fnmatch.fnmatchcase(name, pattern)], masters)
            if group in placed and served:
                x, y = centre(placed[group])
                beside.append(f"{group} {min(box_distance(box, x, y) for box in served):.2f} um from {pattern}")
        if beside:
            print("named groups: " + ", ".join(beside))

    boxes = [box for group_boxes in placed.values() for box in group_boxes]
    distance, x, y = farthest_point(region, boxes)
    area = "core" if level == "tile" else "spine"
    print(f"every point of the {area} within {distance:.2f} um of a spare group, at most {limit:.2f} um")
    if distance > limit:
        faults.append(f"the {area} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest spare group, "
                      f"over {limit:.2f} um")
    return distance


def check_base(spares, base_spares, chains, base_chains, faults):
    """A fix on a routed layout keeps every spare and every chain as it was."""
    rows = {row["instance"]: row for row in spares}
    for base in base_spares:
        row = rows.pop(base["instance"], None)
        if row is None:
            faults.append(f"spare {base['instance']} of the base list is missing")
            continue
        changed = [column for column in SPARE_COLUMNS if row[column] != base[column]]
        if row[FIX_COLUMN] != "-" and "tie_net" in changed and row["tie_net"] == "-":
            changed.remove("tie_net")
        if changed:
            faults.append(f"spare {base['instance']} has another {', '.join(changed)} than in the base list")
        if base[FIX_COLUMN] != "-" and row[FIX_COLUMN] != base[FIX_COLUMN]:
            faults.append(f"spare {base['instance']} was used by {base[FIX_COLUMN]} in the base list, "
                          f"and is marked {row[FIX_COLUMN]}")
    for name in sorted(rows):
        faults.append(f"spare {name} is not in the base list")

    for chain in sorted(set(chains) | set(base_chains)):
        order = [inst for _, inst in sorted(chains.get(chain, []))]
        base_order = [inst for _, inst in sorted(base_chains.get(chain, []))]
        if order != base_order:
            moved = [position for position in range(max(len(order), len(base_order)))
                     if order[position:position + 1] != base_order[position:position + 1]]
            faults.append(f"chain {chain} differs from the base chains at {len(moved)} positions, "
                          f"first at {moved[0]}")
    print(f"spares and chains compared with the base: {len(base_spares)} spares, {len(base_chains)} chains")


def check_spares(spares, design, masters, netlist, settings, level, chains, domains, spine, faults):
    wanted_cells = group_cells(settings, masters)
    groups = check_spare_list(spares, wanted_cells, settings, level, chains, masters, spine, faults)
    check_spare_layout(spares, design, netlist, masters, domains, faults)
    distance = check_spare_spacing(groups, design, masters, settings, level, spine, faults)

    # SUMMARY
    # Spares are reported apart from the logic.
    listed = {row["instance"] for row in spares}
    area = sum(masters[row["cell"]]["width"] * masters[row["cell"]]["height"] for row in spares if row["cell"] in masters)
    logic = cell_area(design, masters) - sum(
        masters[part["master"]]["width"] * masters[part["master"]]["height"]
        for name, part in design["components"].items() if name in listed)
    per_chain = Counter(row["chain"] for row in spares if kind(row["cell"]) == "flop")
    share = f", {100 * area / logic:.2f}% of the other cells' {logic:.0f} um2" if logic > 0 else ""
    print(f"spares: {len(spares)} cells in {len(groups)} groups of {sum(wanted_cells.values())}, {area:.2f} um2{share}")
    print("spare flops by chain: " + (", ".join(f"{chain}: {count}" for chain, count in sorted(per_chain.items()))
                                      or "none"))
    fixes = defaultdict(list)
    for row in spares:
        if row[FIX_COLUMN] != "-":
            fixes[row[FIX_COLUMN]].append(row["instance"])
    for fix, names in sorted(fixes.items()):
        print(f"spares used by {fix}: {len(names)}, {', '.join(sorted(names))}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells_used {sum(len(names) for names in fixes.values())}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_area_um2 {area:.2f}")
    if distance is not None:
        print(f"FIGURE spare_distance_max_um {distance:.2f}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True, help="the flow's spare list of the level")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--level", choices=["tile", "top"], default="tile")
    parser.add_argument("--lef", action="append", default=[], help="more LEF, such as a hardened tile's")
    parser.add_argument("--base-spares", help="the final spare list of the layout that a fix started from")
    parser.add_argument("--base-chains", help="the chain list of the layout that a fix started from")
    options = parser.parse_args()

    faults = []
    try:
        settings = read_settings(options.settings)
        masters = read_lef([settings["tech_lef"][0]] + settings["cell_lefs"] + options.lef)
        design = read_def(options.def_path)
        unknown = sorted({part["master"] for part in design["components"].values() if part["master"] not in masters})
        if unknown:
            raise CannotRun(f"no LEF size for {', '.join(unknown[:5])}")
        chains = read_chain_file(options.chains)
        spares = read_spares(options.spares)
        netlist = Netlist(design, masters)
        clocks = chain_clocks(settings, options.level)
        domains = netlist.clock_domains(sorted(set(clocks.values())))
        spine = None
        if options.level == "tile":
            check_tile(design, masters, settings, options.stage, faults)
        else:
            spine = check_top(design, masters, settings, faults)
        check_chains(design, netlist, settings, chains, clocks, domains, faults)
        check_spares(spares, design, masters, netlist, settings, options.level, chains, domains, spine, faults)
        if options.base_spares or options.base_chains:
            if not (options.base_spares and options.base_chains):
                raise CannotRun("a base needs both its spare list and its chain list")
            check_base(spares, read_spares(options.base_spares), chains, read_chain_file(options.base_chains), faults)
    # A check that can't run fails too, with a status of its own so that the
    # test target can tell it from a verdict.
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        return 2
    except KeyError as error:
        print(f"CANNOT RUN: the settings lack {error}")
        return 2
    for fault in faults:
        print(f"FAIL: {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("CANNOT RUN: the check crashed")
        sys.exit(3)
