#!/usr/bin/env python3
# Writes a copy of an abstract with one pin's PIN block removed, as a damaged
# view. The copy is a generated test input and goes into the build folder.
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    block = re.compile(r"^\s*PIN " + re.escape(args.pin) + r"\n.*?^\s*END " + re.escape(args.pin) + r"\n",
                       re.MULTILINE | re.DOTALL)
    damaged, count = block.subn("", text)
    if count != 1:
        sys.exit(f"{count} PIN blocks named {args.pin} in {args.lef}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(damaged)


if __name__ == "__main__":
    main()
