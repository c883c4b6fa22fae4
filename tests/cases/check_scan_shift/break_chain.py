#!/usr/bin/env python3
# Writes a copy of a netlist in which the scan input of one flop is taken from
# the flop two places before it, so that the chain skips one flop. The copy is
# a generated test input and goes into the build folder, never into the
# repository.
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from netlist import (Connectivity, NetlistError, kit_lefs, read_chains, read_lef_pins,  # noqa: E402
                     read_netlists, read_text, replace_pin, verilog_name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlists([args.netlist])
    module = modules[args.top]
    connectivity = Connectivity(module, read_lef_pins(kit_lefs()), modules)
    chain = read_chains(args.chains)[args.chain]
    position = len(chain) // 2
    victim = connectivity.by_name[chain[position]]
    source = connectivity.by_name[chain[position - 2]]
    net = verilog_name(module, connectivity.net_of(source, "QN"))

    text = replace_pin(read_text(args.netlist), victim.name, "SI", net)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"chain {args.chain}: SI of {victim.name} (position {position}) now from {source.name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError) as error:
        print(f"error: {error}")
        sys.exit(2)
