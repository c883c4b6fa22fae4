#!/usr/bin/env python3
# Writes a copy of a netlist with one register cloned, as a timing repair
# would, but left off the scan chains and off the flow's clone list. The copy
# is a generated test input and goes into the build folder, never into the
# repository.
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from netlist import NetlistError, read_netlists, read_text, verilog_name  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", required=True, help="start of the origin's instance name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = read_netlists([args.netlist])[args.top]
    found = [instance for instance in module.instances
             if instance.name.startswith(args.register) and instance.cell.startswith("SDF")]
    if len(found) != 1:
        raise NetlistError(f"{len(found)} scan flops start with {args.register}")
    origin = found[0]

    clone = f"{origin.name}_clone"
    pins = {pin: verilog_name(module, bits[0]) for pin, bits in origin.pins.items()}
    pins["SI"] = "1'b0"
    pins["QN"] = "clone_output"
    connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())

    text = read_text(args.netlist)
    start = re.search(rf"module\s+{re.escape(args.top)}\b", text).start()
    end = text.index("endmodule", start)
    text = text[:end] + f" wire clone_output;\n {origin.cell} \\{clone}  ({connections});\n" + text[end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{clone} added beside {origin.name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"error: {error}")
        sys.exit(2)
