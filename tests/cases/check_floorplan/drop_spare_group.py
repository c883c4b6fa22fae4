#!/usr/bin/env python3
# Writes a copy of a layout and of its spare list with one spare group taken
# out, as if the flow had lost it. The copies are generated test inputs and go
# into the build folder, never into the repository.
import argparse
import re
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def without_group(text, prefix):
    """The DEF text without the components named prefix*, their connections and the nets left empty."""
    head, rest = text.split("\nCOMPONENTS ", 1)
    _, rest = rest.split(" ;\n", 1)
    body, tail = rest.split("END COMPONENTS\n", 1)
    entries = [entry for entry in body.split(";\n") if entry.strip()]
    kept = [entry for entry in entries if not plain(entry.split()[1]).startswith(prefix)]
    dropped = len(entries) - len(kept)
    text = (f"{head}\nCOMPONENTS {len(kept)} ;\n" + "".join(entry + ";\n" for entry in kept)
            + "END COMPONENTS\n" + tail)

    head, rest = text.split("\nNETS ", 1)
    _, rest = rest.split(" ;\n", 1)
    body, tail = rest.split("END NETS\n", 1)
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s*")
    nets = []
    for entry in (entry for entry in body.split(";\n") if entry.strip()):
        parts = re.split(r"(\s\+\s)", entry, maxsplit=1)
        connections = [match for match in connection.finditer(parts[0]) if plain(match.group(1)).startswith(prefix)]
        if not connections:
            nets.append(entry)
            continue
        kept_part = connection.sub(lambda match: "" if plain(match.group(1)).startswith(prefix) else match.group(0),
                                   parts[0])
        if connection.search(kept_part):
            nets.append(kept_part.rstrip() + " " + "".join(parts[1:]).lstrip())
    text = f"{head}\nNETS {len(nets)} ;\n" + "".join(entry + ";\n" for entry in nets) + "END NETS\n" + tail
    return text, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-spares", required=True)
    args = parser.parse_args()

    lines = Path(args.spares).read_text().splitlines()
    kept = [line for line in lines[1:] if line.split("\t")[0] != args.group]
    if len(kept) == len(lines) - 1:
        raise ValueError(f"the spare list has no group {args.group}")
    text, dropped = without_group(Path(args.def_path).read_text(), f"spare_{args.group}_")
    if dropped != len(lines) - 1 - len(kept):
        raise ValueError(f"{dropped} components of group {args.group} in the layout, "
                         f"{len(lines) - 1 - len(kept)} on the list")

    Path(args.out_def).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out_def).write_text(text)
    Path(args.out_spares).write_text("\n".join([lines[0]] + kept) + "\n")
    print(f"group {args.group} taken out: {dropped} cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        sys.exit(2)
