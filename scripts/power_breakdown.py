#!/usr/bin/env python3

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

# The tile's units, by the register names of each stage. A register belongs
# to the first unit whose pattern matches its name.
TILE_UNITS = [
    ("reciprocal", r"u_reciprocal\."),
    ("coefficient store and read mux", r"u_coef_store\."),
    ("tile bus", r"u_tile_bus\."),
    ("TOA and TOT scaling", r"rank9_toa_ps|rank9_tot_ps|rank10_tot_ps"),
    ("TOT bin and coefficient select", r"rank_bin\[|rank1[0-4]_bin|rank10_slope|rank10_intercept"),
    ("walk multiply", r"rank11_walk"),
    ("offset, rounding and saturation", r"rank10_base|rank11_base|rank12_time"),
    ("output delay line", r"rank_word\[|rank1[34]_word|rank28_word|delay_entry\[|delay_pointer"),
    ("field and hit pipeline", r"rank0_code|rank_tot\[|rank_toa\[|rank_pixel\[|rank_code_zero|rank_hit\["),
    ("calibration tap", r"tap_|rank15_tap"),
    ("spare cells", r"spare_"),
]

# The logic in front of the first delay-line rank packs, rounds and
# saturates the corrected time, so it counts with that stage.
TILE_CONES = [("offset, rounding and saturation", r"rank_word\[13\]|rank13_word")]

TILE_PORTS = [
    ("output delay line", r"lb_data"),
    ("tile bus", r"csr_rdata"),
    ("calibration tap", r"cal_"),
]

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
UNASSIGNED = "not assigned"
SPARE = "spare cells"


def read_instances(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def read_fanout(path):
    fanout = {}
    with open(path) as table:
        for line in table:
            driver, _, loads = line.rstrip("\n").partition("\t")
            fanout[driver] = loads.split() if loads else []
    return fanout


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as table:
        for line in table:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(name, units):
    for unit, pattern in units:
        if re.match(pattern, name):
            return unit
    return None


def top_unit(name):
    if name.startswith("spare_"):
        return SPARE
    head = name.split(".")[0]
    return re.sub(r"\[.*", "", head) if "." in name else re.sub(r"(\[\d+\])+.*|\$.*", "", name)


def clocked_registers(gate, fanout, kinds):
    """Registers that a clock gate reaches through its gated net and any
    clock buffers behind it."""
    registers = []
    frontier = [gate]
    seen = {gate}
    while frontier:
        following = []
        for cell in frontier:
            for load in fanout.get(cell, []):
                if load in seen:
                    continue
                seen.add(load)
                if kinds.get(load) == "register":
                    registers.append(load)
                elif kinds.get(load) in ("clock_tree", "clock_gate"):
                    following.append(load)
        frontier = following
    return registers


def gate_unit(gate, fanout, kinds):
    """A tile's clock gate belongs to the unit of most of its registers, so a
    rank's gate that also clocks the few bin bits of that rank stays with the
    rank. A gate that clocks no named register keeps the unit of its name."""
    units = collections.Counter(unit_of(register, TILE_UNITS)
                                for register in clocked_registers(gate, fanout, kinds))
    units.pop(None, None)
    if units:
        return sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
    return unit_of(gate, TILE_UNITS) or UNASSIGNED


def assign_units(rows, fanout, level):
    """Unit weights of every cell: its own name for registers, else the cone of
    the nearest registers or ports that it drives, split evenly between them."""
    kinds = {row["instance"]: row["kind"] for row in rows}
    named = {}
    cone = {}
    for row in rows:
        name = row["instance"]
        if row["kind"] in ("register", "clock_gate") or name.startswith("spare_"):
            if level == "top":
                unit = top_unit(name)
            elif row["kind"] == "clock_gate":
                unit = gate_unit(name, fanout, kinds)
            else:
                unit = unit_of(name, TILE_UNITS) or UNASSIGNED
            named[name] = unit
            cone[name] = (unit_of(name, TILE_CONES) if level == "tile" else None) or unit

    def port_unit(port):
        if level == "tile":
            return unit_of(port, TILE_PORTS) or UNASSIGNED
        return "buffers to output ports"

    weights = {}
    for row in rows:
        name = row["instance"]
        if row["kind"] in ("physical", "macro", "clock_tree"):
            continue
        if name in named:
            weights[name] = {named[name]: 1.0}
            continue
        frontier = [name]
        seen = {name}
        found = []
        while frontier and not found:
            following = []
            for cell in frontier:
                for load in fanout.get(cell, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load.startswith("spare_"):
                        continue
                    if load.startswith("port:"):
                        found.append(port_unit(load[5:]))
                    elif load in cone:
                        found.append(cone[load])
                    elif kinds.get(load) == "logic":
                        following.append(load)
                    elif kinds.get(load) == "macro":
                        found.append("buffers to the tiles")
            frontier = following
        units = sorted(set(found)) or [UNASSIGNED]
        weights[name] = {unit: 1.0 / len(units) for unit in units}
    return weights


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return VT_NAMES[match.group(1)] if match else None


def watts(row, key):
    return float(row[key])


def breakdown(rows):
    rows_out = collections.OrderedDict()
    for key in ("clock tree buffers and inverters", "clock gates", "register clock pins",
                "register internal, data", "register output nets", "combinational internal",
                "combinational net switching"):
        rows_out[key] = 0.0
    leakage = collections.OrderedDict((name, 0.0) for name in ("LVT", "RVT", "SLVT", "other"))
    for row in rows:
        kind = row["kind"]
        internal = watts(row, "internal_w")
        switching = watts(row, "switching_w")
        if kind == "clock_tree":
            rows_out["clock tree buffers and inverters"] += internal + switching
        elif kind == "clock_gate":
            rows_out["clock gates"] += internal + switching
        elif kind == "register":
            clock = watts(row, "clock_pin_w")
            rows_out["register clock pins"] += clock
            rows_out["register internal, data"] += internal - clock
            rows_out["register output nets"] += switching
        elif kind == "logic":
            rows_out["combinational internal"] += internal
            rows_out["combinational net switching"] += switching
        leakage[vt_of(row["cell"]) or "other"] += watts(row, "leakage_w")
    for name, value in leakage.items():
        rows_out["leakage " + name] = value
    return rows_out


def unit_table(rows, weights):
    table = collections.defaultdict(lambda: collections.Counter())
    for row in rows:
        name = row["instance"]
        if row["kind"] == "clock_tree":
            units = {"clock tree": 1.0}
        elif name in weights:
            units = weights[name]
        else:
            continue
        for unit, weight in units.items():
            entry = table[unit]
            entry["cells"] += weight
            entry["clock"] += weight * (watts(row, "clock_pin_w") + (
                watts(row, "internal_w") + watts(row, "switching_w") if row["kind"] in ("clock_tree", "clock_gate") else 0.0))
            entry["total"] += weight * (watts(row, "internal_w") + watts(row, "switching_w") + watts(row, "leakage_w"))
            entry["leakage"] += weight * watts(row, "leakage_w")
            if row["kind"] in ("register", "logic"):
                entry["idle_data"] += weight * (watts(row, "idle_internal_w") + watts(row, "idle_switching_w")
                                                - watts(row, "clock_pin_w"))
    return table


def passes(rows):
    """Clock network, data and leakage power of each pass."""
    result = {}
    for label, prefix in (("workload", ""), ("propagated", "propagated_"), ("idle", "idle_")):
        clock = data = leakage = 0.0
        for row in rows:
            kind = row["kind"]
            internal = watts(row, prefix + "internal_w")
            switching = watts(row, prefix + "switching_w")
            leakage += watts(row, prefix + "leakage_w")
            if kind in ("clock_tree", "clock_gate"):
                clock += internal + switching
            elif kind == "register":
                # The clock pins keep the workload's rate in every pass.
                clock += watts(row, "clock_pin_w")
                data += internal + switching - watts(row, "clock_pin_w")
            elif kind == "logic":
                data += internal + switching
        result[label] = {"clock": clock, "data": data, "leakage": leakage}
    return result


def activity_summary(activity, rows, run_log, report):
    clock_density = activity["clk"][0]
    frequency = clock_density / 2.0
    register_pins = []
    for row in rows:
        if row["kind"] != "register":
            continue
        for pin in ("QN", "Q"):
            key = row["instance"] + "." + pin
            if key in activity:
                register_pins.append(activity[key][0] / frequency)
                break
    logic_pins = []
    outputs = {"Y", "CON", "SN", "QN", "GCLK"}
    for name, (density, _) in activity.items():
        instance, _, pin = name.rpartition(".")
        if pin in outputs and density < 1.5 * frequency:
            logic_pins.append(density / frequency)
    # Bit 31 of each output word is its hit flag.
    hit_duties = []
    for name, (_, duty) in activity.items():
        match = re.fullmatch(r"lb_data\[(\d+)\]", name)
        if match and int(match.group(1)) % 32 == 31:
            hit_duties.append(duty)
    figures = {}
    for line in Path(run_log).read_text().splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)", line)
        if match:
            figures[match.group(1)] = match.group(2)
        match = re.match(r"SIGNOFF clock (\S+) (\S+) (\d+)", line)
        if match:
            figures["cycles_" + match.group(1)] = match.group(3)
        match = re.search(r"(\d+) hits in", line)
        if match:
            figures["hits_in"] = match.group(1)
        match = re.search(r"checked (\d+) hit words in (\d+) cycles", line)
        if match:
            figures["hit_words"] = match.group(1)
    power = report["checks"]["power"]
    return {
        "clock_toggle_per_s": clock_density,
        "clock_frequency_hz": frequency,
        "register_toggles_per_cycle": sum(register_pins) / max(len(register_pins), 1),
        "net_toggles_per_cycle": sum(logic_pins) / max(len(logic_pins), 1),
        "hit_flags": len(hit_duties),
        "hits_per_cycle_per_output": sum(hit_duties) / max(len(hit_duties), 1),
        "window_ns": power["figures"]["workload_ns"]["value"],
        "notes": power.get("notes", []),
        "bench": figures,
    }


def rst_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--tables", required=True, help="folder of the timer's tables")
    parser.add_argument("--tile-json", help="the tile's summary, for the top's macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    tables = Path(args.tables)
    rows = [row for row in read_instances(tables / "instances.tsv") if row["kind"] != "physical"]
    fanout = read_fanout(tables / "fanout.tsv")
    report = json.loads((run / "report.json").read_text())
    signoff_mw = report["figures"]["power_mw"]
    macro_mw = report["figures"].get("macro_power_mw", 0.0)

    if not any(row["kind"] == "clock_tree" for row in rows):
        print(f"{args.level}: no clock tree found from the clock ports", file=sys.stderr)
        return 1
    if not any(row["kind"] == "clock_gate" for row in rows) and args.level == "tile":
        print(f"{args.level}: no clock gate found", file=sys.stderr)
        return 1

    categories = breakdown(rows)
    own = sum(categories.values())
    weights = assign_units(rows, fanout, args.level)
    units = unit_table(rows, weights)
    by_pass = passes(rows)
    activity = read_activity(run / "activity" / "activity.tcl")
    summary = activity_summary(activity, rows, run / "activity" / "run.log", report)

    tile = json.loads(Path(args.tile_json).read_text()) if args.tile_json else None
    macros = sum(1 for row in rows if row["kind"] == "macro")
    tiles_w = macros * tile["total_w"] if tile else 0.0
    total = own + tiles_w
    gap_mw = total * 1e3 - signoff_mw

    result = {
        "level": args.level,
        "signoff_mw": signoff_mw,
        "signoff_macro_mw": macro_mw,
        "own_w": own,
        "macros": macros,
        "tiles_w": tiles_w,
        "total_w": total,
        "gap_mw": gap_mw,
        "categories_w": categories,
        "passes_w": by_pass,
        "activity": summary,
        "cells": collections.Counter(row["kind"] for row in rows),
    }

    # Idle crossing. The data power of the propagated idle pass is scaled by
    # the ratio that the same method gives against the annotated workload.
    scale = by_pass["workload"]["data"] / by_pass["propagated"]["data"] if by_pass["propagated"]["data"] else 0.0
    floor_own = by_pass["workload"]["clock"] + by_pass["workload"]["leakage"]
    for entry in units.values():
        entry["data"] = entry["total"] - entry["clock"] - entry["leakage"]
        entry["idle"] = entry["clock"] + entry["leakage"] + entry["idle_data"] * scale
    idle_own = sum(entry["idle"] for entry in units.values())
    result["units_w"] = {unit: dict(entry) for unit, entry in units.items()}
    result["idle"] = {
        "scale": scale,
        "own_w": idle_own,
        "floor_w": floor_own,
        "propagated_w": sum(by_pass["idle"].values()),
        "total_w": idle_own + (macros * tile["idle"]["own_w"] if tile else 0.0),
        "floor_total_w": floor_own + (macros * tile["idle"]["floor_w"] if tile else 0.0),
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{args.level}.json").write_text(json.dumps(result, indent=2) + "\n")

    body = [[name, mw(value), f"{100 * value / total:.1f}"] for name, value in categories.items()]
    if tile:
        body.append([f"{macros} x tile", mw(tiles_w), f"{100 * tiles_w / total:.1f}"])
    body.append(["total", mw(total), "100.0"])
    text = rst_table(["part", "mW", "%"], body)
    order = sorted(units.items(), key=lambda item: -item[1]["total"])
    text += "\n" + rst_table(
        ["unit", "cells", "mW", "clock (mW)", "data (mW)", "leakage (uW)", "idle crossing (mW)"],
        [[unit, f"{entry['cells']:.0f}", mw(entry["total"]), mw(entry["clock"]), mw(entry["data"]),
          f"{entry['leakage'] * 1e6:.2f}", mw(entry["idle"])] for unit, entry in order])
    (out / f"{args.level}.rst").write_text(text)

    print(f"{args.level}: {total * 1e3:.4f} mW against the sign-off's {signoff_mw:.4f} mW (gap {gap_mw:+.4f} mW)")
    unassigned = units.get(UNASSIGNED, {}).get("total", 0.0)
    print(f"{args.level}: not assigned to a unit {unassigned * 1e3:.4f} mW ({100 * unassigned / own:.2f}% of own logic)")
    if abs(gap_mw) > 0.01:
        print(f"{args.level}: the parts do not add up to the sign-off's total", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
