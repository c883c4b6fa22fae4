#!/usr/bin/env python3
# Writes a copy of a netlist in which the D pin of one register is tied to a
# constant. Tied at the first stage of a reset synchroniser, the domain that
# waits for that reset stops waiting. The copy is a generated test input and
# goes into the build folder, never into the repository.
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from netlist import NetlistError, read_netlists, read_text, replace_pin  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", required=True, help="start of the register's instance name")
    parser.add_argument("--value", choices=["0", "1"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = read_netlists([args.netlist])[args.top]
    targets = [instance for instance in module.instances
               if instance.name.startswith(args.register) and SEQUENTIAL.match(instance.cell)]
    if len(targets) != 1:
        raise NetlistError(f"{len(targets)} registers start with {args.register}")
    register = targets[0]

    text = replace_pin(read_text(args.netlist), register.name, "D", f"1'b{args.value}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{register.name}: D tied to {args.value}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"error: {error}")
        sys.exit(2)
