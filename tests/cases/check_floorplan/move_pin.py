#!/usr/bin/env python3
# Writes a copy of a placed top with one pin moved to the middle of another
# edge, on the layer and with the shape of the signal pins already there. The
# copy is a generated test input for the build folder, never for the
# repository.
import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "south", "west", "east")
EDGE_TOLERANCE_UM = 0.3
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def pin_name(entry):
    match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
    return match.group(1).replace("\\", "") if match else None


def edge_of(x, y, die, tolerance):
    x0, y0, x1, y1 = die
    distances = {"north": abs(y - y1), "south": abs(y - y0), "west": abs(x - x0), "east": abs(x - x1)}
    nearest = min(distances, key=distances.get)
    return nearest if distances[nearest] <= tolerance else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--edge", choices=EDGES, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die_match:
        raise ValueError(f"{args.def_path} has no units or die area")
    scale = int(units.group(1))
    die = [int(value) for value in die_match.groups()]
    head, rest = text.split("\nPINS ", 1)
    count, rest = rest.split(" ;\n", 1)
    body, tail = rest.split("END PINS\n", 1)
    entries = body.split(";\n")

    # TEMPLATE
    # The first signal pin on the edge, by name, gives the layer, the shape,
    # the orientation and the offset from the edge.
    template = None
    target = None
    for index, entry in enumerate(entries):
        name = pin_name(entry)
        if name is None or "+ SPECIAL" in entry:
            continue
        if name == args.pin:
            target = index
            continue
        place = PLACE.search(entry)
        if place and SHAPE.search(entry) and \
                edge_of(int(place.group(2)), int(place.group(3)), die, EDGE_TOLERANCE_UM * scale) == args.edge:
            if template is None or name < pin_name(entries[template]):
                template = index
    if target is None:
        raise ValueError(f"{args.def_path} has no pin {args.pin}")
    if template is None:
        raise ValueError(f"{args.def_path} has no signal pin on the {args.edge} edge")

    shape = SHAPE.search(entries[template])
    place = PLACE.search(entries[template])
    x, y = int(place.group(2)), int(place.group(3))
    if args.edge in ("north", "south"):
        x = (die[0] + die[2]) // 2
    else:
        y = (die[1] + die[3]) // 2
    entry = entries[target]
    if len(SHAPE.findall(entry)) != 1 or not PLACE.search(entry):
        raise ValueError(f"pin {args.pin} has more than one shape or no placement")
    entry = SHAPE.sub(shape.group(0), entry)
    entry = PLACE.sub(f"+ {place.group(1)} ( {x} {y} ) {place.group(4)}", entry)
    entries[target] = entry
    text = f"{head}\nPINS {count} ;\n" + ";\n".join(entries) + "END PINS\n" + tail

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"pin {args.pin} moved to ({x / scale:.3f}, {y / scale:.3f}) on the {args.edge} edge, "
          f"{shape.group(1)} like {pin_name(entries[template])}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        sys.exit(2)
