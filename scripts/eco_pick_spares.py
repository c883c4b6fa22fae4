#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

from netlist import NetlistError, kit_lefs, read_lef_pins, read_netlists

SEQUENTIAL = re.compile(r"^(DFF|SDF)")
UNCHANGED_FLOP_PINS = {"CLK", "SE", "SI", "QN"}


# DEF
class Layout:
    """Placed components and the connections and wiring layers of chosen nets."""

    def __init__(self, path, wanted_nets=()):
        self.components = {}
        self.nets = {}
        self.layers = {}
        wanted_nets = set(wanted_nets)
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    net = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    name = unescape(words[1])
                    if "(" in words:
                        at = words.index("(")
                        self.components[name] = (words[2], int(words[at + 1]) / 1000.0, int(words[at + 2]) / 1000.0)
                elif section == "NETS":
                    if words[0] == "-":
                        name = unescape(words[1])
                        net = name if name in wanted_nets else None
                        if net is not None:
                            self.nets[net] = []
                            self.layers[net] = set()
                            words = words[2:]
                        else:
                            continue
                    if net is None:
                        continue
                    self.read_net_words(net, words)
                    if words and words[-1] == ";":
                        net = None

    def read_net_words(self, net, words):
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                first = words[index + 1]
                if not re.fullmatch(r"-?\d+|\*", first):
                    self.nets[net].append((unescape(first), words[index + 2]))
                index += 4
                continue
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                self.layers[net].add(("layer", words[index + 1]))
                index += 2
                continue
            if re.fullmatch(r"[A-Za-z]\w*", word) and index > 0 and words[index - 1] in (")",):
                self.layers[net].add(("via", word))
            index += 1


def setting(settings, name):
    """A variable of the flow's settings, as Tcl reads it."""
    result = subprocess.run(["tclsh"], input=f"source {settings}\nputs ${name}\n", capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise NetlistError(f"{settings} does not set {name}: {result.stderr.strip()}")
    return result.stdout.strip()


def unescape(name):
    return name.replace("\\", "")


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# INPUTS
def read_spares(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    expected = ["group", "instance", "cell", "x_um", "y_um", "clock", "chain", "tie_net"]
    if not rows or list(rows[0].keys())[:8] != expected:
        raise NetlistError(f"{path}: columns are not {' '.join(expected)}")
    return rows


def read_taps(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return {row["port"]: row for row in rows}


def patch_module(path, directions):
    modules = read_netlists([path])
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    for instance in module.instances:
        if instance.cell not in directions:
            raise NetlistError(f"{path}: {instance.cell} is not a kit cell")
    return module


# PICK
def pick(module, directions, taps, spares, layout, fix_name, read_data_pin):
    """Spare for every cell of the fix, and the new net of every pin."""
    tap_nets = {port: row["net"] for port, row in taps.items() if row["net"] != "-"}
    moved_instance, moved_pin = read_data_pin.rsplit("/", 1)

    def external_points(net):
        """Places of the existing pins that a patch net joins."""
        if net in module.directions and module.directions[net] == "input" and net in tap_nets:
            return [layout.components[instance][1:] for instance, _ in layout.nets[tap_nets[net]]
                    if instance in layout.components]
        if net in module.directions and module.directions[net] == "output" and net in tap_nets \
                and tap_nets[net].startswith(f"{fix_name}_"):
            return [layout.components[moved_instance][1:]]
        return []

    cell_nets = {}
    for instance in module.instances:
        cell_nets[instance.name] = {pin: bits[0] for pin, bits in instance.pins.items() if bits}

    # Cells that reach existing pins go first, most pins first, then cells joined
    # only to the fix, each at the centroid of its placed neighbours.
    # A new pin can join its net anywhere, so each net counts with its nearest pin.
    def joined_points(name):
        groups = []
        for pin, net in cell_nets[name].items():
            if pin in UNCHANGED_FLOP_PINS and SEQUENTIAL.match(instances[name].cell):
                continue
            points = external_points(net)
            if points:
                groups.append(points)
        return groups

    instances = {instance.name: instance for instance in module.instances}
    order = sorted(instances, key=lambda name: (-len({net for pin, net in cell_nets[name].items()
                                                       if external_points(net)}), name))
    used = set()
    chosen = {}
    pending = list(order)
    while pending:
        progress = False
        for name in list(pending):
            points = joined_points(name)
            reference = "pins"
            if not points:
                neighbours = [other for other in chosen
                              if set(cell_nets[other].values()) & set(cell_nets[name].values())]
                if not neighbours:
                    continue
                places = [chosen[other]["place"] for other in neighbours]
                points = [[(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))]]
                reference = "centroid of " + " ".join(sorted(neighbours))
            cell = instances[name].cell
            candidates = [row for row in spares if row["cell"] == cell and row["instance"] not in used
                          and (not SEQUENTIAL.match(cell) or row["clock"] == "clk")]
            if not candidates:
                raise NetlistError(f"no unused spare {cell} left for {name}")

            def cost(row):
                place = (float(row["x_um"]), float(row["y_um"]))
                return sum(min(manhattan(place, point) for point in group) for group in points), row["instance"]

            best = min(candidates, key=cost)
            used.add(best["instance"])
            chosen[name] = {"spare": best, "place": (float(best["x_um"]), float(best["y_um"])),
                            "distance": cost(best)[0], "reference": reference, "cell": cell}
            pending.remove(name)
            progress = True
        if not progress:
            raise NetlistError(f"cells joined to nothing placed: {' '.join(pending)}")
    return chosen, cell_nets, instances


def net_names(module, cell_nets, instances, chosen, taps, layout, fix_name):
    """Layout net of every patch net."""
    names = {}
    for port, row in taps.items():
        if row["net"] != "-":
            names[port] = row["net"]
    flops = [name for name in instances if SEQUENTIAL.match(instances[name].cell)]
    for name in flops:
        spare = chosen[name]["spare"]["instance"]
        for pin in ("QN",):
            patch_net = cell_nets[name].get(pin)
            layout_net = [net for net, pins in layout.nets.items() if (spare, pin) in pins]
            if patch_net and not layout_net:
                raise NetlistError(f"no net on {spare}/{pin} in the layout")
            if patch_net:
                names[patch_net] = layout_net[0]
    count = 0
    for instance in module.instances:
        for pin, net in cell_nets[instance.name].items():
            if net not in names:
                names[net] = f"{fix_name}_wire_{count}"
                count += 1
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--fix", default="eco2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.moved_pin = setting(args.settings, "eco_moved_pin")

    try:
        directions = read_lef_pins(kit_lefs())
        module = patch_module(args.patch, directions)
        taps = read_taps(args.taps)
        spares = read_spares(args.spares)
        missing = [port for port in module.ports if port not in taps]
        if missing:
            raise NetlistError(f"ports of the fix without a tap: {' '.join(missing)}")
        wanted = {row["net"] for row in taps.values() if row["net"] != "-"}
        wanted |= {row["tie_net"] for row in spares if row["tie_net"] != "-"}
        flop_spares = [row["instance"] for row in spares if row["clock"] != "-"]
        layout = Layout(args.def_file, wanted_nets=wanted)
        # The QN nets of the spare flops are found by their pins, in a second pass.
        qn_nets = spare_pin_nets(args.def_file, {(name, "QN") for name in flop_spares})
        layout2 = Layout(args.def_file, wanted_nets=set(qn_nets.values()))
        layout.nets.update(layout2.nets)
        layout.layers.update(layout2.layers)
        for net in wanted:
            if net not in layout.nets and not net.startswith(f"{args.fix}_"):
                raise NetlistError(f"tap net {net} is not in {args.def_file}")
        chosen, cell_nets, instances = pick(module, directions, taps, spares, layout, args.fix, args.moved_pin)
        names = net_names(module, cell_nets, instances, chosen, taps, layout, args.fix)
    except (NetlistError, OSError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "connections.tsv", "w") as handle:
        handle.write("instance\tpin\tnet\n")
        for name in sorted(chosen, key=lambda name: chosen[name]["spare"]["instance"]):
            spare = chosen[name]["spare"]["instance"]
            sequential = SEQUENTIAL.match(instances[name].cell)
            for pin, net in sorted(cell_nets[name].items()):
                if sequential and pin in UNCHANGED_FLOP_PINS:
                    continue
                handle.write(f"{spare}\t{pin}\t{names[net]}\n")
        moved_instance, moved_pin = args.moved_pin.rsplit("/", 1)
        output_ports = [port for port in module.ports if module.directions.get(port) == "output"
                        and taps[port]["net"].startswith(f"{args.fix}_")]
        for port in output_ports:
            handle.write(f"{moved_instance}\t{moved_pin}\t{taps[port]['net']}\n")
    with open(out / "picks.tsv", "w") as handle:
        handle.write("fix_cell\tcell\tspare\tgroup\tx_um\ty_um\tdistance_um\treference\ttie_net\n")
        for name in sorted(chosen, key=lambda name: chosen[name]["spare"]["instance"]):
            row = chosen[name]["spare"]
            handle.write(f"{name}\t{row['cell']}\t{row['instance']}\t{row['group']}\t{row['x_um']}\t{row['y_um']}\t"
                         f"{chosen[name]['distance']:.2f}\t{chosen[name]['reference']}\t{row['tie_net']}\n")
    with open(out / "nets.tsv", "w") as handle:
        handle.write("patch_net\tnet\n")
        for net, name in sorted(names.items()):
            handle.write(f"{net}\t{name}\n")
    for name in sorted(chosen, key=lambda name: chosen[name]["spare"]["instance"]):
        row = chosen[name]["spare"]
        print(f"{name} {row['cell']} -> {row['instance']} at ({row['x_um']}, {row['y_um']}) um, "
              f"{chosen[name]['distance']:.1f} um to {chosen[name]['reference']}")
    return 0


def spare_pin_nets(path, pins):
    """Net of each of the given instance pins, from the DEF's NETS section."""
    found = {}
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = True
                continue
            if section and words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if not section:
                continue
            if words[0] == "-":
                net = unescape(words[1])
            for index in range(len(words) - 3):
                if words[index] == "(" and words[index + 3] == ")":
                    key = (unescape(words[index + 1]), words[index + 2])
                    if key in pins:
                        found[key] = net
    return found


if __name__ == "__main__":
    sys.exit(main())
