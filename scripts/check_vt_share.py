#!/usr/bin/env python3
import argparse
import sys

from netlist import NetlistError, is_physical, read_netlists, vt_of

FLAVOURS = ("SL", "L", "R")


def own_counts(module, modules):
    counts = dict.fromkeys(FLAVOURS, 0)
    children = {}
    unknown = []
    for instance in module.instances:
        if instance.cell in modules:
            children[instance.cell] = children.get(instance.cell, 0) + 1
            continue
        if is_physical(instance.cell):
            continue
        vt = vt_of(instance.cell)
        if vt is None:
            unknown.append(f"{instance.name} ({instance.cell})")
            continue
        counts[vt] += 1
    return counts, children, unknown


def block_counts(name, modules, own, path=()):
    if name in path:
        raise NetlistError(f"module {name} instantiates itself")
    counts = dict(own[name][0])
    for child, copies in own[name][1].items():
        child_counts = block_counts(child, modules, own, path + (name,))
        for vt in FLAVOURS:
            counts[vt] += copies * child_counts[vt]
    return counts


def share(counts):
    total = sum(counts.values())
    return total, (100.0 * counts["SL"] / total if total else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit-pct", type=float, default=28.0)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {' '.join(args.netlists)}")
        return 1

    failed = False
    own = {}
    for name, module in modules.items():
        own[name] = own_counts(module, modules)
        if own[name][2]:
            print(f"FAIL: {name} has {len(own[name][2])} cells without a kit flavour, "
                  f"first {', '.join(own[name][2][:5])}")
            failed = True
    if failed:
        return 1

    # PER LEVEL
    # Taps, fillers and decaps are left out of both counts, because they carry
    # no logic and would only dilute the share.
    print(f"{'level':<12} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT %':>7}")
    for name, (counts, children, _) in sorted(own.items()):
        total, percent = share(counts)
        if total == 0:
            continue
        print(f"{name:<12} {total:>8} {counts['SL']:>7} {counts['L']:>7} {counts['R']:>7} {percent:>7.2f}")
        print(f"FIGURE slvt_share_{name}_pct {percent:.2f}")
        if percent > args.limit_pct:
            print(f"FAIL: {name} has {percent:.2f}% SLVT cells, above {args.limit_pct}%")
            failed = True

    # WHOLE BLOCK
    try:
        counts = block_counts(args.top, modules, own)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1
    total, percent = share(counts)
    if total == 0:
        print(f"FAIL: {args.top} holds no kit cells")
        return 1
    copies = ", ".join(f"{copies} x {child}" for child, copies in sorted(own[args.top][1].items()))
    print(f"block {args.top}: {total} cells with {copies or 'no hardened blocks'}, {counts['SL']} SLVT")
    print(f"FIGURE slvt_share_pct {percent:.2f}")
    print(f"FIGURE vt_counted_cells {total}")
    if percent > args.limit_pct:
        print(f"FAIL: {args.top} has {percent:.2f}% SLVT cells, above {args.limit_pct}%")
        failed = True

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
