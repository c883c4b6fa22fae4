#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

from netlist import NetlistError, read_netlists


def width_of(module, port):
    msb, lsb = module.widths.get(port, (None, None))
    return 1 if msb is None else abs(msb - lsb) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, metavar="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=CLOCK:CYCLES[:INPUTS]",
                        help="active-low reset, its clock, its minimum length, and the inputs of its domain")
    parser.add_argument("--static", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--check", required=True, help="outputs that must be known, comma separated, * allowed")
    parser.add_argument("--cycles", type=int, default=100, help="cycles of the first clock checked after the resets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in the netlists")
        return 1
    top = modules[args.top]

    clocks = dict(entry.split("=", 1) for entry in args.clock)
    statics = dict(entry.split("=", 1) for entry in args.static)
    resets = []
    for entry in args.reset:
        port, _, rest = entry.partition("=")
        fields = rest.split(":")
        if len(fields) < 2 or fields[0] not in clocks or not fields[1].isdigit():
            print(f"FAIL: cannot read reset {entry}")
            return 1
        patterns = fields[2].split(",") if len(fields) > 2 else []
        resets.append((port, fields[0], int(fields[1]), patterns))

    named = list(clocks) + [reset[0] for reset in resets] + list(statics)
    missing = [port for port in named if top.directions.get(port) != "input"]
    if missing:
        print(f"FAIL: {args.top} has no input {', '.join(missing)}")
        return 1
    outputs = [port for port in top.ports if top.directions[port] == "output"]
    checked = [port for port in outputs
               if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.check.split(","))]
    unmatched = [pattern for pattern in args.check.split(",")
                 if not any(fnmatch.fnmatchcase(port, pattern) for port in outputs)]
    if unmatched:
        print(f"FAIL: no output of {args.top} matches {', '.join(unmatched)}")
        return 1

    # Each data input belongs to the domain of the first reset whose patterns
    # name it, else to the first reset. It is X while that reset is held.
    data_inputs = [port for port in top.ports if top.directions[port] == "input" and port not in named]
    domain = {}
    for port in data_inputs:
        domain[port] = 0
        for index, reset in enumerate(resets):
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in reset[3]):
                domain[port] = index
                break

    # TESTBENCH
    lines = ["// Written by scripts/reset_x.py from the netlist's ports.",
             "`timescale 1ns/1ps", "", "module reset_x_tb;", ""]
    for port in top.ports:
        kind = "wire " if top.directions[port] == "output" else "logic"
        width = width_of(top, port)
        lines.append(f"  {kind} [{width - 1}:0] {port};")
    lines.append("")
    for port, period in clocks.items():
        lines.append(f"  initial {port} = 1'b0;")
        lines.append(f"  always #({float(period) / 2}) {port} = ~{port};")
    lines.append("")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in top.ports))
    lines.append("  );")
    lines.append("")

    lines.append("  initial begin")
    for port, value in statics.items():
        lines.append(f"    {port} = {value};")
    for port in data_inputs:
        lines.append(f"    {port} = 'x;")
    for port, clock, cycles, _ in resets:
        lines.append(f"    {port} = 1'b0;")
    lines.append("  end")
    lines.append("")

    # Each reset is released at the falling edge after its minimum count of
    # rising edges, and the inputs of its domain become 0 there.
    for index, (port, clock, cycles, _) in enumerate(resets):
        lines.append("  initial begin")
        lines.append(f"    repeat ({cycles}) @(posedge {clock});")
        lines.append(f"    @(negedge {clock});")
        lines.append(f"    {port} = 1'b1;")
        for data in data_inputs:
            if domain[data] == index:
                lines.append(f"    {data} = '0;")
        lines.append("  end")
        lines.append("")

    first_clock = next(iter(clocks))
    longest = max(cycles * float(clocks[clock]) for _, clock, cycles, _ in resets)
    lines.append("  int unknown;")
    lines.append("  int samples;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #({longest + 2 * max(float(period) for period in clocks.values())});")
    lines.append(f"    repeat ({args.cycles}) begin")
    lines.append(f"      @(negedge {first_clock});")
    lines.append("      samples++;")
    for port in checked:
        lines.append(f"      if ($isunknown({port})) begin")
        lines.append("        unknown++;")
        lines.append("        if (unknown <= 8) begin")
        lines.append(f"          $display(\"%0t: {port} = %b\", $time, {port});")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")
    bits = sum(width_of(top, port) for port in checked)
    lines.append(f"    $display(\"checked {len(checked)} outputs ({bits} bits) at %0d edges\", samples);")
    lines.append("    $display(\"FIGURE reset_x_unknown_samples %0d\", unknown);")
    lines.append("    if (unknown != 0) begin")
    lines.append("      $error(\"RESET FAIL: %0d samples with an unknown control output\", unknown);")
    lines.append("    end else begin")
    lines.append("      $display(\"RESET PASS\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_x_tb.sv").write_text("\n".join(lines) + "\n")
    print(f"{args.top}: {len(checked)} outputs checked ({', '.join(checked)}), "
          f"{len(data_inputs)} inputs X during reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
