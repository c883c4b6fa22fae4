#!/usr/bin/env python3
import argparse
import re
import sys
from collections import OrderedDict


class DefError(Exception):
    pass


def read_def(path):
    """The DEF's lines, with its NETS entries by name and the section bounds."""
    with open(path) as handle:
        lines = handle.readlines()
    starts = {}
    ends = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS) \d+ ;", line)
        if match:
            starts[match.group(1)] = index
        match = re.match(r"^END (VIAS|NETS)\b", line)
        if match:
            ends[match.group(1)] = index
    if "NETS" not in starts or "NETS" not in ends:
        raise DefError(f"{path} has no NETS section")
    nets = OrderedDict()
    name = None
    for line in lines[starts["NETS"] + 1:ends["NETS"]]:
        match = re.match(r"^\s*- (\S+)", line)
        if name is None:
            if not match:
                raise DefError(f"{path}: a net entry begins with '{line.strip()[:60]}'")
            name = match.group(1)
            nets[name] = []
        nets[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    return {"path": path, "lines": lines, "starts": starts, "ends": ends, "nets": nets}


def read_vias(design):
    """Block vias of the VIAS section by name, each with its lines."""
    vias = OrderedDict()
    if "VIAS" not in design["starts"]:
        return vias
    name = None
    for line in design["lines"][design["starts"]["VIAS"] + 1:design["ends"]["VIAS"]]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            vias[name] = []
        vias[name].append(line)
    return vias


def via_layers(lef_path, design):
    """Layers of each via, from the technology LEF and the DEF's VIAS section."""
    layers = {}
    with open(lef_path) as handle:
        name = None
        for line in handle:
            match = re.match(r"^\s*VIA (\S+)", line)
            if match:
                name = match.group(1)
                layers[name] = []
            elif name and re.match(rf"^\s*END {re.escape(name)}\b", line):
                name = None
            elif name:
                match = re.match(r"^\s*LAYER (\S+)", line)
                if match:
                    layers[name].append(match.group(1))
    for name, lines in read_vias(design).items():
        text = " ".join(lines)
        found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text) or [tuple(re.findall(r"\+ RECT (\S+)", text))]
        layers[name] = sorted({layer for group in found for layer in group})
    return layers


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def routed_layers(entry, vias):
    """The wire layers and the vias' cut layers of one net entry."""
    wires = set()
    cuts = set()
    for line in entry:
        match = re.match(r"^\s*(?:\+ ROUTED|NEW) (\S+)(?: TAPER)?(.*)$", line.rstrip().rstrip(";"))
        if not match:
            continue
        layer, rest = match.groups()
        points = re.findall(r"\(([^)]*)\)", rest)
        if len(points) > 1 or "RECT" in rest:
            wires.add(layer)
        for via in re.findall(r"\)\s+([A-Za-z]\S*)", rest):
            if via == "RECT":
                continue
            if via not in vias:
                raise DefError(f"via {via} is neither in the technology nor in the VIAS section")
            cuts.update(layer for layer in vias[via] if layer.startswith("V"))
    return wires, cuts


def layer_order(layer):
    return (int(layer[1:]), layer[0] == "V") if re.match(r"^[MV]\d+$", layer) else (99, False)


def layer_text(layers):
    return " ".join(sorted(layers, key=layer_order)) or "-"


def main():
    parser = argparse.ArgumentParser(description="Splice the fix's routed nets into the patched DEF.")
    parser.add_argument("--release", required=True, help="the release's routed DEF")
    parser.add_argument("--patched", required=True, help="the release rewired, with the fix's nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the fix's nets routed")
    parser.add_argument("--fix-nets", required=True, help="the fix's nets, a TSV with the name first")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.fix_nets) as handle:
        fix_nets = [line.split("\t")[0] for line in handle.read().splitlines()[1:] if line.strip()]
    release = read_def(arguments.release)
    patched = read_def(arguments.patched)
    routed = read_def(arguments.routed)
    faults = []

    # SPLICE
    # Each fix net takes its entry from the scratch session, where it was the
    # only kind of ordinary net. Vias that the router made there join the
    # VIAS section.
    nets = OrderedDict(patched["nets"])
    for name in fix_nets:
        if name not in routed["nets"] or name not in nets:
            raise DefError(f"fix net {name} is missing from {arguments.routed} or {arguments.patched}")
        if connections(routed["nets"][name]) != connections(nets[name]):
            faults.append(f"{name}: the routed net's pins differ from the patched one's")
        nets[name] = routed["nets"][name]

    patched_vias = read_vias(patched)
    routed_vias = read_vias(routed)
    used = set()
    for name in fix_nets:
        used.update(re.findall(r"\)\s+([A-Za-z]\S*)", "".join(nets[name])))
    new_vias = [name for name in routed_vias if name in used and name not in patched_vias]

    lines = patched["lines"]
    output = []
    for index, line in enumerate(lines):
        if new_vias and index == patched["starts"].get("VIAS"):
            output.append(f"VIAS {len(patched_vias) + len(new_vias)} ;\n")
        elif new_vias and index == patched["ends"].get("VIAS"):
            for name in new_vias:
                output.extend(routed_vias[name])
            output.append(line)
        elif index == patched["starts"]["NETS"]:
            output.append(line)
            for entry in nets.values():
                output.extend(entry)
        elif patched["starts"]["NETS"] < index < patched["ends"]["NETS"]:
            continue
        else:
            output.append(line)
    if new_vias and "VIAS" not in patched["starts"]:
        raise DefError("the router made vias, and the patched DEF has no VIAS section to take them")
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    final = read_def(arguments.out)

    # HELD NETS
    # Every net outside the fix must read exactly as in the release, and so
    # must every line outside the NETS and VIAS sections.
    def outside(design):
        skip = set()
        for section in ("VIAS", "NETS"):
            if section in design["starts"]:
                skip.update(range(design["starts"][section], design["ends"][section] + 1))
        return [line for index, line in enumerate(design["lines"]) if index not in skip]

    if outside(final) != outside(release):
        faults.append("lines outside the NETS and VIAS sections differ from the release")
    if read_vias(final).keys() - set(new_vias) != read_vias(release).keys() or any(
            read_vias(final)[name] != lines for name, lines in read_vias(release).items()):
        faults.append("vias of the release differ")
    held = 0
    for name, entry in release["nets"].items():
        if name in fix_nets:
            continue
        held += 1
        if final["nets"].get(name) != entry:
            faults.append(f"held net {name} differs from the release")
    new_nets = [name for name in final["nets"] if name not in release["nets"]]
    for name in new_nets:
        if name not in fix_nets:
            faults.append(f"net {name} is new but not one of the fix's")

    # LAYERS
    layers = via_layers(arguments.lef, final)
    rows = []
    before_all = set()
    after_all = set()
    for name in fix_nets:
        before = routed_layers(release["nets"][name], layers) if name in release["nets"] else (set(), set())
        after = routed_layers(final["nets"][name], layers)
        before_all.update(*before)
        after_all.update(*after)
        rows.append((name, "new" if name not in release["nets"] else "release", *before, *after))

    with open(arguments.report, "w") as report:
        report.write("nets rerouted %d\n" % len(fix_nets))
        report.write(f"{'net':40} {'kind':8} {'wires before':16} {'vias before':14} {'wires after':16} {'vias after':14}\n")
        for name, kind, wires_before, cuts_before, wires_after, cuts_after in rows:
            report.write(f"{name:40} {kind:8} {layer_text(wires_before):16} {layer_text(cuts_before):14} "
                         f"{layer_text(wires_after):16} {layer_text(cuts_after):14}\n")
        report.write(f"layers of the rerouted nets before: {layer_text(before_all)}\n")
        report.write(f"layers of the rerouted nets after: {layer_text(after_all)}\n")
        report.write(f"layers of the fix: {layer_text(before_all | after_all)}\n")
        report.write(f"vias added to the VIAS section {len(new_vias)}{': ' + ' '.join(new_vias) if new_vias else ''}\n")
        report.write(f"held nets {held}, {'all' if not faults else 'not all'} as in the release\n")
        for fault in faults[:50]:
            report.write(f"FAULT {fault}\n")
    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    if faults:
        sys.exit(f"{len(faults)} faults in the spliced DEF")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit(str(error))
