#!/usr/bin/env python3
# Writes a copy of a spare list with one spare flop left off, so that the flop
# looks like an unlisted clone. The copy is a generated test input and goes
# into the build folder, never into the repository.
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.spares).read_text().splitlines()
    flops = [line for line in lines[1:] if line.split("\t")[2].startswith(("SDF", "DFF"))]
    if not flops:
        print(f"error: {args.spares} lists no spare flop")
        return 2
    dropped = flops[0]
    name = dropped.split("\t")[1]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(line for line in lines if line != dropped) + "\n")
    print(f"{name} left off the spare list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
