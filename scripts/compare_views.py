#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        for group in self.groups:
            if group.kind == kind:
                return group
        return None

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[word] = " ".join(unquote(t) for t in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [unquote(t) for t in tokens[position + 2:end] if t != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[word] = args
                position = end + 2 if after == ";" else end + 1
        else:
            position += 1
    return root.first("library")


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indices = []
        for axis in ("1", "2"):
            index = group.attributes.get("index_" + axis)
            if index is None and template is not None:
                index = template.attributes.get("index_" + axis)
            variable = template.attributes.get("variable_" + axis) if template is not None else None
            if index is not None and variable is not None:
                self.variables.append(variable)
                self.indices.append(numbers(index[0]))
        self.values = [numbers(row) for row in group.attributes["values"]]

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        row_values = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], row_values, coordinates[0])


# Linear between the two nearest index points, and beyond the ends as the
# timer extrapolates.
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and x > index[upper]:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class View:
    def __init__(self, path, design):
        library = parse_liberty(path)
        if library is None:
            sys.exit(f"FAIL: {path} holds no library")
        templates = {group.args[0]: group for group in library.all("lu_table_template")}
        cell = next((c for c in library.all("cell") if c.args and c.args[0] == design), None)
        if cell is None:
            sys.exit(f"FAIL: {path} holds no cell {design}")
        self.arcs = {}
        self.capacitance = {}
        pins = cell.all("pin") + [pin for bus in cell.all("bus") for pin in bus.all("pin")]
        for pin in pins:
            for edge in ("rise", "fall"):
                value = pin.attributes.get(edge + "_capacitance", pin.attributes.get("capacitance", "0"))
                self.capacitance[(pin.args[0], edge)] = float(value)
            for timing in pin.all("timing"):
                kind = timing.attributes.get("timing_type", "")
                clock = timing.attributes.get("related_pin", "")
                early = "sdf_cond" in timing.attributes
                for table_kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    table = timing.first(table_kind)
                    if table is not None:
                        self.arcs[(pin.args[0], clock, kind, early, table_kind)] = Table(table, templates)

    def quantities(self):
        found = set()
        for port, clock, kind, early, table_kind in self.arcs:
            edge = "rise" if table_kind in ("rise_constraint", "cell_rise") else "fall"
            if kind == "setup_rising":
                found.add((port, "setup", edge))
            elif kind == "hold_rising":
                found.add((port, "hold", edge))
            elif kind == "rising_edge":
                found.add((port, "delay_min" if early else "delay_max", edge))
        return found

    def value(self, row):
        port, clock, quantity, edge = row["port"], row["clock"], row["quantity"], row["edge"]
        clock_slew = float(row["clock_slew_ps"])
        if quantity in ("setup", "hold"):
            kind = quantity + "_rising"
            table = self.arcs.get((port, clock, kind, False, edge + "_constraint"))
            point = {"related_pin_transition": clock_slew,
                     "constrained_pin_transition": float(row["port_slew_ps"])}
        else:
            table = self.arcs.get((port, clock, "rising_edge", quantity == "delay_min", "cell_" + edge))
            if table is None:
                table = self.arcs.get((port, clock, "rising_edge", False, "cell_" + edge))
            # An output pin's capacitance is the wire of its net inside the
            # level, and a parent adds it to the net's load, so the view is
            # read at the port's load plus that capacitance.
            load = float(row["load_ff"]) + self.capacitance.get((port, edge), 0.0)
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
        return None if table is None else table.at(point)


# DERATES
# A parent derates the view's delay arcs as cell delays, while the setup and
# hold arcs already hold the level's own derates. The delay arcs are compared
# after the cell-delay derates of the level's SDC, which the parent is taken
# to share.
def cell_delay_derates(sdc):
    derates = {"early": 1.0, "late": 1.0}
    for line in Path(sdc).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        kinds = {"-cell_delay", "-net_delay", "-cell_check"} & set(words)
        if kinds and "-cell_delay" not in kinds:
            continue
        sides = [side for side in ("early", "late") if "-" + side in words] or ["early", "late"]
        for side in sides:
            derates[side] = float(words[-1])
    return derates


# COMPARISON
WORST = {"setup": max, "hold": max, "delay_max": max, "delay_min": min}


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(design, corners, derates):
    pairs = []
    problems = []
    bounded = set()
    for corner, lib, routed in corners:
        for path in (lib, routed):
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                sys.exit(f"FAIL: missing or empty {path}")
        view = View(lib, design)
        with open(routed, newline="") as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
        if not rows:
            sys.exit(f"FAIL: {routed} has no port checks")
        measured = set()
        for row in rows:
            if row["quantity"] == "bound":
                bounded.add((row["port"], corner))
                continue
            measured.add((row["port"], row["quantity"], row["edge"]))
            value = view.value(row)
            if value is None:
                problems.append(f"{corner} {row['port']} {row['quantity']} {row['edge']}: timed on the routed level, "
                                f"no arc in {lib}")
                continue
            if row["quantity"] == "delay_max":
                value *= derates["late"]
            elif row["quantity"] == "delay_min":
                value *= derates["early"]
            pairs.append((corner, row["port"], row["quantity"], row["edge"], value, float(row["routed_ps"])))
        for port, quantity, edge in sorted(view.quantities() - measured):
            if (port, corner) not in bounded:
                problems.append(f"{corner} {port} {quantity} {edge}: arc in {lib}, no path on the routed level")
    return pairs, problems, bounded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "LIBERTY", "ROUTED"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--table", required=True)
    parser.add_argument("--bits", required=True)
    args = parser.parse_args()

    derates = cell_delay_derates(args.sdc)
    print(f"note: delay arcs of the views derated by {derates['early']:g} (early) and {derates['late']:g} (late)")
    pairs, problems, bounded = compare(args.design, args.corner, derates)

    # PER PORT
    Path(args.bits).parent.mkdir(parents=True, exist_ok=True)
    with open(args.bits, "w") as out:
        out.write("port\tquantity\tedge\tcorner\tview_ps\trouted_ps\tdifference_ps\n")
        for corner, port, quantity, edge, view, routed in pairs:
            out.write(f"{port}\t{quantity}\t{edge}\t{corner}\t{view:.2f}\t{routed:.2f}\t{view - routed:.2f}\n")

    # PER PORT GROUP
    groups = {}
    for corner, port, quantity, edge, view, routed in pairs:
        groups.setdefault((port_group(port), quantity, corner), []).append((port, edge, view, routed))
    order = {corner: number for number, (corner, _, _) in enumerate(args.corner)}
    quantity_order = {name: number for number, name in enumerate(WORST)}
    with open(args.table, "w") as out:
        out.write("group\tquantity\tcorner\tchecks\tview_ps\trouted_ps\tdifference_ps\t"
                  "largest_difference_ps\tat\n")
        for key in sorted(groups, key=lambda k: (k[0], quantity_order[k[1]], order[k[2]])):
            group, quantity, corner = key
            entries = groups[key]
            worst = WORST[quantity]
            view = worst(entry[2] for entry in entries)
            routed = worst(entry[3] for entry in entries)
            port, edge, view_bit, routed_bit = max(entries, key=lambda entry: abs(entry[2] - entry[3]))
            out.write(f"{group}\t{quantity}\t{corner}\t{len(entries)}\t{view:.2f}\t{routed:.2f}\t{view - routed:.2f}\t"
                      f"{view_bit - routed_bit:.2f}\t{port} {edge}\n")
        for port, corner in sorted(bounded):
            out.write(f"{port_group(port)}\tbound\t{corner}\t-\t-\t-\t-\t-\t{port} set_max_delay, not compared\n")

    # VERDICT
    for corner, _, _ in args.corner:
        inside = [pair for pair in pairs if pair[0] == corner]
        if inside:
            largest = max(inside, key=lambda pair: abs(pair[4] - pair[5]))
            print(f"FIGURE view_difference_{corner}_ps {largest[4] - largest[5]:.2f} "
                  f"({largest[1]} {largest[2]} {largest[3]}, {len(inside)} checks)")
    outside = [pair for pair in pairs if abs(pair[4] - pair[5]) > args.tolerance]
    for corner, port, quantity, edge, view, routed in sorted(outside, key=lambda p: -abs(p[4] - p[5]))[:10]:
        problems.append(f"{corner} {port} {quantity} {edge}: view {view:.2f} ps, routed {routed:.2f} ps, "
                        f"differ by more than {args.tolerance:g} ps")
    if len(outside) > 10:
        problems.append(f"{len(outside) - 10} more checks differ by more than {args.tolerance:g} ps")
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"{len(pairs)} checks compared, {len(outside)} outside {args.tolerance:g} ps, table in {args.table}")
    if problems or not pairs:
        sys.exit(1)
    print("PORT TIMING PASS")


if __name__ == "__main__":
    main()
