#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")

# ROUTED TILE UTILISATION
# The placed tile still grows by the clock tree and hold repair, from a few
# percent up to the 24% seen on other ASAP7 blocks.
PLACED_GROWTH_LIMIT = 1.24
ROUTED_TOLERANCE = 0.02

# TOP
TILE_ROWS = 4
TILE_COLUMNS = 4
CHANNEL_LIMIT_UM = 12.0


class CannotRun(Exception):
    pass


def read_settings(path):
    names = [
        "tech_lef", "cell_lefs", "target_utilisation", "north_pins", "south_pins",
        "west_pins_above", "west_pins_below", "clock_port", "min_routing_layer",
        "max_routing_layer", "strap_layer", "scan_chains", "synchroniser_first_stage",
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
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun(f"DEF {path} has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            design["components"][plain(name)] = {
                "master": master, "x": int(x) / scale, "y": int(y) / scale, "orientation": orientation}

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

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["wire_layers"] = set()
    for entry in (section.group(1) if section else "").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][plain(name.group(1))] = connections
        design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", entry))
    return design


def port_matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_index(layer):
    return LAYERS.index(layer) if layer in LAYERS else len(LAYERS)


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net

    def direction(self, inst, pin):
        master = self.design["components"][inst]["master"]
        return self.masters.get(master, {}).get("pins", {}).get(pin)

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
                master = self.design["components"][inst]["master"]
                if pin == pin_name:
                    found.append((inst, pin, inversions))
                elif master.startswith(PASS_THROUGH):
                    step = 1 if master.startswith(INVERTING) else 0
                    for (other, out), next_net in self.outputs(inst):
                        queue.append((next_net, inversions + step))
        return found

    def outputs(self, inst):
        master = self.design["components"][inst]["master"]
        for pin, direction in self.masters.get(master, {}).get("pins", {}).items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                yield (inst, pin), self.net_of[(inst, pin)]


def check_tile(design, masters, settings, chains_path, stage, faults):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    # OUTLINE AND UTILISATION
    if abs(width - height) > 0.01:
        faults.append(f"outline is {width:.2f} x {height:.2f} um, not square")
    if not design["rows"]:
        raise CannotRun("DEF has no rows")
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.27)
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    if abs((core_x1 - core_x0) - (core_y1 - core_y0)) > 0.6:
        faults.append(f"core is {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, not square")
    unknown = sorted({part["master"] for part in design["components"].values() if part["master"] not in masters})
    if unknown:
        raise CannotRun(f"no LEF size for {', '.join(unknown[:5])}")
    cell_area = sum(masters[part["master"]]["width"] * masters[part["master"]]["height"]
                    for part in design["components"].values()
                    if not part["master"].startswith(("FILLER", "DECAP")))
    utilisation = cell_area / core_area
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
    tolerance = 0.3
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        sides = [side for side, patterns in groups.items() if port_matches(name, patterns)]
        if len(sides) != 1:
            faults.append(f"pin {name} belongs to {len(sides)} edges in the settings")
            continue
        edge = {"north": abs(pin["y"] - y1), "south": abs(pin["y"] - y0), "west": abs(pin["x"] - x0)}
        if edge[sides[0]] > tolerance:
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

    # SCAN CHAINS
    check_chains(design, masters, settings, chains_path, faults)


def check_chains(design, masters, settings, chains_path, faults):
    wanted = int(settings["scan_chains"][0])
    chains = defaultdict(list)
    try:
        lines = open(chains_path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"chain list {chains_path}: {error}")
    for line in lines[1:]:
        chain, position, inst = line.split("\t")
        chains[int(chain)].append((int(position), inst))
    netlist = Netlist(design, masters)
    flops = {name for name, part in design["components"].items() if part["master"].startswith("SDF")}
    listed = [inst for chain in chains.values() for _, inst in chain]

    if sorted(chains) != list(range(wanted)):
        faults.append(f"{len(chains)} scan chains listed, {wanted} wanted")
    if len(listed) != len(set(listed)):
        faults.append("a flop is listed on more than one chain position")
    if set(listed) != flops:
        missing = sorted(flops - set(listed))
        extra = sorted(set(listed) - flops)
        faults.append(f"chains miss {len(missing)} scan flops {missing[:3]} and list {len(extra)} others {extra[:3]}")
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    print(f"scan chains {len(chains)}, lengths {lengths}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} are not balanced")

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


def check_top(design, masters, faults):
    tiles = [part for part in design["components"].values() if part["master"] == "twc_tile"]
    if len(tiles) != TILE_ROWS * TILE_COLUMNS:
        faults.append(f"{len(tiles)} tiles placed, {TILE_ROWS * TILE_COLUMNS} wanted")
        return
    if "twc_tile" not in masters:
        raise CannotRun("no LEF for twc_tile")
    width, height = masters["twc_tile"]["width"], masters["twc_tile"]["height"]
    if len({tile["orientation"] for tile in tiles}) != 1:
        faults.append("tiles are not all in one orientation")
    columns = sorted({round(tile["x"], 3) for tile in tiles})
    rows = sorted({round(tile["y"], 3) for tile in tiles}, reverse=True)
    if len(columns) != TILE_COLUMNS or len(rows) != TILE_ROWS:
        faults.append(f"tiles stand in {len(columns)} columns and {len(rows)} rows, not a 4 x 4 array")
        return
    gaps = [right - left - width for left, right in zip(columns, columns[1:])]
    gaps += [upper - lower - height for upper, lower in zip(rows, rows[1:]) if (upper, lower) != (rows[1], rows[2])]
    print(f"channels {', '.join(f'{gap:.2f}' for gap in gaps)} um")
    for gap in gaps:
        if gap < 0 or gap > CHANNEL_LIMIT_UM:
            faults.append(f"a channel of {gap:.2f} um, outside 0 to {CHANNEL_LIMIT_UM} um")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--level", choices=["tile", "top"], default="tile")
    parser.add_argument("--lef", action="append", default=[], help="more LEF, such as a hardened tile's")
    options = parser.parse_args()

    faults = []
    try:
        settings = read_settings(options.settings)
        masters = read_lef([settings["tech_lef"][0]] + settings["cell_lefs"] + options.lef)
        design = read_def(options.def_path)
        if options.level == "tile":
            check_tile(design, masters, settings, options.chains, options.stage, faults)
        else:
            check_top(design, masters, faults)
            check_chains(design, masters, settings, options.chains, faults)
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
    sys.exit(main())
