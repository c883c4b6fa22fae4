#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path

import power_breakdown
import power_idle

REPEATERS = ("buffers to the tiles", "buffers to output ports")
CLOCK_TREE = "clock tree"
PARTS = ("clock tree", "repeaters and buffers", "top's own logic", "tiles")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"FAIL: missing {path}")
    return path


def part_of(unit):
    if unit == CLOCK_TREE:
        return "clock tree"
    if unit in REPEATERS:
        return "repeaters and buffers"
    return "top's own logic"


def idle_units(tables):
    """No-hit power of each unit of the top's own logic, with the breakdown's
    unit assignment on the breakdown's connectivity of the same layout."""
    rows = [row for row in power_breakdown.read_instances(need(tables / "idle" / "top" / "instances_dut.tsv"))
            if row["kind"] != "physical"]
    fanout = power_breakdown.read_fanout(need(tables / "top" / "fanout.tsv"))
    weights = power_breakdown.assign_units(rows, fanout, "top")
    return {unit: entry["total"] for unit, entry in power_idle.unit_rows(rows, weights).items()}


def level(tables):
    """Both cases of one top, by part and by unit, in W. Each case's parts must
    add up to the total that its own tables give."""
    tables = Path(tables)
    top = json.loads(need(tables / "top.json").read_text())
    idle = json.loads(need(tables / "idle" / "idle.json").read_text())
    workload_units = {unit: entry["total"] for unit, entry in top["units_w"].items()}
    no_hit_units = idle_units(tables)
    cells = {unit: entry["cells"] for unit, entry in top["units_w"].items()}

    cases = {}
    for case, units, tiles, total in (
            ("workload", workload_units, top["tiles_w"], top["total_w"]),
            ("no hits", no_hit_units, sum(row["total_w"] for row in idle["copies_w"].values()), idle["block_w"])):
        parts = dict.fromkeys(PARTS, 0.0)
        for unit, watts in units.items():
            parts[part_of(unit)] += watts
        parts["tiles"] = tiles
        gap_mw = (sum(parts.values()) - total) * 1e3
        if abs(gap_mw) > 0.01:
            raise SystemExit(f"FAIL: {tables} {case}: the parts add up to {sum(parts.values()) * 1e3:.4f} mW, "
                             f"not {total * 1e3:.4f} mW")
        cases[case] = {"parts_w": parts, "units_w": units, "total_w": total}
    part_cells = dict.fromkeys(PARTS[:3], 0.0)
    for unit, count in cells.items():
        part_cells[part_of(unit)] += count
    return {"cases": cases, "cells": part_cells, "tiles": top["macros"], "signoff_mw": top["signoff_mw"],
            "unit_cells": cells}


def rst_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def signed(watts):
    milliwatts = round(watts * 1e3, 3)
    return f"{milliwatts:+.3f}" if milliwatts else "0.000"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="power tables of the base top")
    parser.add_argument("--derivative", required=True, help="power tables of the derivative top")
    parser.add_argument("--name", required=True, help="the derivative's level name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = level(args.base)
    derivative = level(args.derivative)
    if base["tiles"] != derivative["tiles"]:
        print(f"FAIL: the base holds {base['tiles']} tiles, {args.name} {derivative['tiles']}")
        return 1

    # BY PART
    text = ""
    for case in ("workload", "no hits"):
        before = base["cases"][case]
        after = derivative["cases"][case]
        body = []
        for part in PARTS:
            label = f"{base['tiles']} tiles" if part == "tiles" else part
            old, new = before["parts_w"][part], after["parts_w"][part]
            cells = ("-", "-")
            if part in base["cells"]:
                cells = (f"{base['cells'][part]:.0f}", f"{derivative['cells'][part]:.0f}")
            body.append([label, *cells, mw(old), mw(new), signed(new - old)])
        body.append(["block", "-", "-", mw(before["total_w"]), mw(after["total_w"]),
                     signed(after["total_w"] - before["total_w"])])
        text += f"{case.capitalize()}, at TT\n\n" + rst_table(
            ["part", "cells, base", f"cells, {args.name}", "base (mW)", f"{args.name} (mW)", "difference (mW)"],
            body) + "\n"

    # BY UNIT OF THE TOP
    units = set(base["cases"]["workload"]["units_w"]) | set(derivative["cases"]["workload"]["units_w"])
    order = sorted(units, key=lambda unit: (PARTS.index(part_of(unit)),
                                            -derivative["cases"]["workload"]["units_w"].get(unit, 0.0)))
    body = []
    for unit in order:
        row = [unit]
        for case in ("workload", "no hits"):
            old = base["cases"][case]["units_w"].get(unit, 0.0)
            new = derivative["cases"][case]["units_w"].get(unit, 0.0)
            row += [mw(old), mw(new), signed(new - old)]
        body.append(row)
    text += "Cells of the top by unit, at TT\n\n" + rst_table(
        ["unit", "workload, base (mW)", f"workload, {args.name} (mW)", "difference (mW)",
         "no hits, base (mW)", f"no hits, {args.name} (mW)", "difference (mW)"], body)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "comparison.rst").write_text(text)
    (out / "comparison.json").write_text(json.dumps({"base": base, args.name: derivative}, indent=2) + "\n")

    for case in ("workload", "no hits"):
        before = base["cases"][case]
        after = derivative["cases"][case]
        parts = ", ".join(f"{part} {signed(after['parts_w'][part] - before['parts_w'][part])}" for part in PARTS)
        print(f"{case}: base {before['total_w'] * 1e3:.3f} mW, {args.name} {after['total_w'] * 1e3:.3f} mW "
              f"({signed(after['total_w'] - before['total_w'])} mW: {parts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
