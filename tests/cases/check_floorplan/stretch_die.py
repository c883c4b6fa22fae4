#!/usr/bin/env python3
# Writes a copy of a placed top whose die is taller or wider than the flow
# made it, with the pins of the north or east edge moved out with that edge,
# so that the outline is the only fault. The copy is a generated test input
# for the build folder, never for the repository.
import argparse
import re
import sys
from pathlib import Path

EDGE_TOLERANCE_UM = 0.3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--width", type=float, help="die width in um")
    parser.add_argument("--height", type=float, help="die height in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.width is None and args.height is None:
        raise ValueError("give --width, --height or both")

    text = Path(args.def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{args.def_path} has no units or die area")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    new_x1 = x1 if args.width is None else x0 + round(args.width * scale)
    new_y1 = y1 if args.height is None else y0 + round(args.height * scale)
    text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {new_x1} {new_y1} ) ;" + text[die.end():]

    # PINS ON THE MOVED EDGES
    head, rest = text.split("\nPINS ", 1)
    count, rest = rest.split(" ;\n", 1)
    body, tail = rest.split("END PINS\n", 1)
    tolerance = EDGE_TOLERANCE_UM * scale
    moved = {"north": 0, "east": 0}

    def move(match):
        x, y = int(match.group(2)), int(match.group(3))
        if new_x1 != x1 and abs(x - x1) <= tolerance:
            x += new_x1 - x1
            moved["east"] += 1
        if new_y1 != y1 and abs(y - y1) <= tolerance:
            y += new_y1 - y1
            moved["north"] += 1
        return f"{match.group(1)} ( {x} {y} )"

    entries = []
    for entry in body.split(";\n"):
        if "+ SPECIAL" not in entry:
            entry = re.sub(r"(\+ (?:PLACED|FIXED)) \( (-?\d+) (-?\d+) \)", move, entry)
        entries.append(entry)
    text = f"{head}\nPINS {count} ;\n" + ";\n".join(entries) + "END PINS\n" + tail

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"die {(x1 - x0) / scale:.2f} x {(y1 - y0) / scale:.2f} um made "
          f"{(new_x1 - x0) / scale:.2f} x {(new_y1 - y0) / scale:.2f} um, "
          f"{moved['north']} north pins and {moved['east']} east pins moved with their edge")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        sys.exit(2)
