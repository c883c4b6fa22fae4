#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from pathlib import Path

import power_breakdown

PARTS = [("clock network", "clock_network_w"), ("registers", "registers_w"),
         ("combinational", "combinational_w"), ("leakage", "leakage_w")]
SLOTS_PER_CROSSING = 28


def read_summary(folder):
    path = Path(folder) / "summary.tsv"
    if not path.exists():
        raise SystemExit(f"FAIL: missing {path}")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if len(rows) != 1:
        raise SystemExit(f"FAIL: {path} holds {len(rows)} scopes, not one")
    row = rows[0]
    return {key: (value if key == "scope" else float(value)) for key, value in row.items()}


def read_window(log, period_ns):
    text = Path(log).read_text() if Path(log).exists() else ""
    start = re.search(r"IDLE WINDOW START (\S+) ns", text)
    end = re.search(r"IDLE WINDOW END (\S+) ns", text)
    if not start or not end:
        raise SystemExit(f"FAIL: no window in {log}")
    start, end = float(start.group(1)), float(end.group(1))
    cycles = (end - start) / period_ns
    if abs(cycles - round(cycles)) > 1e-3 or round(cycles) % SLOTS_PER_CROSSING:
        raise SystemExit(f"FAIL: the window of {log} is {cycles:.3f} cycles, not whole crossings")
    return {"start_ns": start, "end_ns": end, "cycles": round(cycles),
            "crossings": round(cycles) // SLOTS_PER_CROSSING}


def clock_period(run):
    text = (Path(run) / "power" / "mode.sdc").read_text()
    match = re.search(r"create_clock -name clk -period (\S+)", text)
    if not match:
        raise SystemExit(f"FAIL: no clk in {run}/power/mode.sdc")
    return float(match.group(1))


def signoff_figures(run):
    report = json.loads((Path(run) / "report.json").read_text())
    return report["figures"]["power_mw"], report["figures"].get("macro_power_mw", 0.0)


def unit_rows(rows, weights):
    """Idle power of each unit of the tile, with power-1's unit assignment."""
    table = {}
    for row in rows:
        name = row["instance"]
        if row["kind"] == "clock_tree":
            units = {"clock tree": 1.0}
        elif name in weights:
            units = weights[name]
        else:
            continue
        clock = float(row["clock_pin_w"])
        if row["kind"] in ("clock_tree", "clock_gate"):
            clock += float(row["internal_w"]) + float(row["switching_w"])
        total = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
        for unit, weight in units.items():
            entry = table.setdefault(unit, {"total": 0.0, "clock": 0.0, "leakage": 0.0})
            entry["total"] += weight * total
            entry["clock"] += weight * clock
            entry["leakage"] += weight * float(row["leakage_w"])
    return table


def rst_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the idle runs")
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--estimate", required=True, help="folder of the power breakdown's tile.json and top.json")
    parser.add_argument("--tolerance", type=float, default=0.01)
    args = parser.parse_args()

    tables = Path(args.tables)
    period_ns = clock_period(args.tile_run)
    windows = {level: read_window(tables / f"{level}_sim.log", period_ns) for level in ("tile", "top")}

    # COPIES OF THE TILE
    netlist = Path(args.top_netlist).read_text()
    names = re.findall(r"^\s*twc_tile\s+\\?(\S+)\s*\(", netlist, re.M)
    copies = sorted(tables.glob("copy_*"), key=lambda path: int(path.name.split("_")[1]))
    if len(copies) != len(names) or not names:
        print(f"FAIL: {len(copies)} tile copies measured, the top holds {len(names)}")
        return 1
    copy_rows = [read_summary(path) for path in copies]

    tile = read_summary(tables / "tile")
    top = read_summary(tables / "top")
    block = top["total_w"] + sum(row["total_w"] for row in copy_rows)

    # SIGN-OFF ACTIVITY
    # The same timer run on the sign-off's own workload activity must give the
    # sign-off's totals, or the method differs from it.
    tile_signoff_mw, _ = signoff_figures(args.tile_run)
    top_signoff_mw, top_macro_mw = signoff_figures(args.top_run)
    tile_check = read_summary(tables / "tile_signoff")["total_w"] * 1e3
    top_check = read_summary(tables / "top_signoff")["total_w"] * 1e3 + top_macro_mw
    failed = False
    checks = []
    for level, ours, theirs in (("tile", tile_check, tile_signoff_mw), ("top", top_check, top_signoff_mw)):
        gap = ours / theirs - 1.0
        checks.append({"level": level, "timer_mw": ours, "signoff_mw": theirs, "gap": gap})
        print(f"{level}: {ours:.4f} mW on the sign-off's activity against its {theirs:.4f} mW ({100 * gap:+.3f}%)")
        if abs(gap) > args.tolerance:
            print(f"FAIL: {level} differs from the sign-off by more than {100 * args.tolerance:.1f}%")
            failed = True

    estimate_tile = json.loads((Path(args.estimate) / "tile.json").read_text())["idle"]
    estimate_top = json.loads((Path(args.estimate) / "top.json").read_text())["idle"]
    copy_totals = [row["total_w"] for row in copy_rows]

    result = {
        "window": windows,
        "tile_w": tile,
        "top_own_w": top,
        "copies_w": {name: row for name, row in zip(names, copy_rows)},
        "block_w": block,
        "signoff_checks": checks,
        "workload_mw": {"tile": tile_signoff_mw, "block": top_signoff_mw},
        "estimate_mw": {"tile": estimate_tile["own_w"] * 1e3, "top_own": estimate_top["own_w"] * 1e3,
                        "block": estimate_top["total_w"] * 1e3},
    }

    # TABLES
    top_own_workload = top_signoff_mw - top_macro_mw
    body = [
        ["tile", f"{tile_signoff_mw:.3f}", f"{estimate_tile['own_w'] * 1e3:.3f}", mw(tile["total_w"])],
        ["top's own logic", f"{top_own_workload:.3f}", f"{estimate_top['own_w'] * 1e3:.3f}", mw(top["total_w"])],
        [f"{len(copy_rows)} tiles in the top", f"{top_macro_mw:.3f}",
         f"{(estimate_top['total_w'] - estimate_top['own_w']) * 1e3:.3f}", mw(sum(copy_totals))],
        ["block", f"{top_signoff_mw:.3f}", f"{estimate_top['total_w'] * 1e3:.3f}", mw(block)],
    ]
    text = rst_table(["level", "workload, sign-off (mW)", "no hits, estimate (mW)", "no hits, measured (mW)"], body)
    split = [[label, mw(tile[key]), mw(top[key]), mw(sum(row[key] for row in copy_rows))] for label, key in PARTS]
    split.append(["total", mw(tile["total_w"]), mw(top["total_w"]), mw(sum(copy_totals))])
    text += "\n" + rst_table(["part", "tile alone (mW)", "top's own logic (mW)", "tiles in the top (mW)"], split)
    text += "\n" + rst_table(
        ["figure", "value"],
        [["window", f"{windows['top']['crossings']} crossings ({windows['top']['cycles']} cycles) from "
                    f"{windows['top']['start_ns']:.3f} ns"],
         ["tile copies, lowest and highest", f"{mw(min(copy_totals))} and {mw(max(copy_totals))} mW"],
         ["pins annotated, tile", f"{tile['annotated']:.0f} of {tile['pins']:.0f}"],
         ["pins annotated, top's own", f"{top['annotated']:.0f} of {top['pins']:.0f}"],
         ["pins annotated, tile copies, fewest", f"{min(row['annotated'] for row in copy_rows):.0f} of "
                                                 f"{copy_rows[0]['pins']:.0f}"]])

    # UNITS OF THE TILE
    estimate = Path(args.estimate) / "tile"
    idle_rows = [row for row in power_breakdown.read_instances(tables / "tile" / "instances_dut.tsv")
                 if row["kind"] != "physical"]
    weights = power_breakdown.assign_units(idle_rows, power_breakdown.read_fanout(estimate / "fanout.tsv"), "tile")
    units = unit_rows(idle_rows, weights)
    workload = {unit: entry["total"] for unit, entry in json.loads(
        (Path(args.estimate) / "tile.json").read_text())["units_w"].items()}
    order = sorted(units.items(), key=lambda item: -item[1]["total"])
    text += "\n" + rst_table(
        ["unit of the tile", "workload (mW)", "no hits (mW)", "no hits, clock (mW)", "no hits, data (mW)"],
        [[unit, mw(workload.get(unit, 0.0)), mw(entry["total"]), mw(entry["clock"]),
          mw(entry["total"] - entry["clock"] - entry["leakage"])] for unit, entry in order])
    result["tile_units_w"] = units
    (tables / "idle.json").write_text(json.dumps(result, indent=2) + "\n")
    (tables / "idle.rst").write_text(text)

    print(f"tile: {tile['total_w'] * 1e3:.4f} mW with no hits ({windows['tile']['crossings']} crossings)")
    print(f"top: own logic {top['total_w'] * 1e3:.4f} mW, {len(copy_rows)} tiles {sum(copy_totals) * 1e3:.4f} mW "
          f"({min(copy_totals) * 1e3:.4f} to {max(copy_totals) * 1e3:.4f}), block {block * 1e3:.4f} mW")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
