#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# The kit ships functional models for RVT only. The LVT and SLVT cells have the
# same functions, so each model is written again under their names, into a
# folder of the build. Several kit files define the same primitives, and only
# the first definition is kept.
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
MODULE = re.compile(r"^(module\s+\w+?)_ASAP7_75t_R\b", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        print(f"FAIL: expected the five RVT model files in {kit}, found {len(sources)}")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    seen = set()
    files = []
    for source in sources:
        text = source.read_text()

        def first_only(match):
            if match.group(1) in seen:
                return ""
            seen.add(match.group(1))
            return match.group(0)

        text = PRIMITIVE.sub(first_only, text)
        modules_only = PRIMITIVE.sub("", text)
        for flavour, body in (("R", text), ("L", modules_only), ("SL", modules_only)):
            if flavour != "R":
                body = MODULE.sub(lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}", body)
            target = out / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(body)
            files.append(target)

    # Taps, fillers and decaps are empty modules, which the router also places
    # in LVT and SLVT.
    files.append(kit / "empty.v")
    empty = (kit / "empty.v").read_text()
    for flavour in ("L", "SL"):
        target = out / f"empty_{flavour}VT.v"
        target.write_text(MODULE.sub(lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}", empty))
        files.append(target)
    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    print(f"{len(files)} model files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
