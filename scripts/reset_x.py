#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

from netlist import NetlistError, read_netlists

TRAILING_CYCLES = 4  # port clock cycles sampled after the last access


class Reset:
    def __init__(self, port, clock, cycles, patterns):
        self.port = port
        self.clock = clock
        self.cycles = cycles
        self.patterns = patterns


def width_of(module, port):
    msb, lsb = module.widths.get(port, (None, None))
    return 1 if msb is None else abs(msb - lsb) + 1


def parse_values(text, top, direction):
    values = {}
    for entry in filter(None, text.split(",")):
        port, _, value = entry.partition("=")
        if top.directions.get(port) != direction:
            raise ValueError(f"{top.name} has no {direction} {port}")
        number = int(value, 0)
        width = width_of(top, port)
        if number < 0 or number >= 1 << width:
            raise ValueError(f"{value} does not fit the {width} bits of {port}")
        values[port] = f"{width}'h{number:x}"
    return values


def release_orders(resets):
    """Each reset released first with the others held on, then all together."""
    if len(resets) == 1:
        return [(resets[0].port, resets[0])]
    return [(f"{reset.port} first", reset) for reset in resets] + [("together", None)]


class Bench:
    def __init__(self, args, top, clocks, statics, resets, domain, checked, handshake, accesses):
        self.args = args
        self.top = top
        self.clocks = clocks
        self.statics = statics
        self.resets = resets
        self.domain = domain
        self.checked = checked
        self.handshake = handshake
        self.accesses = accesses
        self.named = list(clocks) + [reset.port for reset in resets] + list(statics)
        self.data_inputs = [port for port in top.ports
                            if top.directions[port] == "input" and port not in self.named]

    def release(self, lines, resets, indent):
        for reset in resets:
            lines.append(f"{indent}{reset.port} = 1'b1;")
            for port in self.data_inputs:
                if self.resets[self.domain[port]] is reset:
                    lines.append(f"{indent}{port} = '0;")

    def order_module(self, index, label, first):
        top = self.top
        lines = [f"module reset_x_order_{index} (",
                 *[f"  input  logic {clock}," for clock in self.clocks],
                 "  output logic done,",
                 "  output int   unknown,",
                 "  output int   failures",
                 ");", ""]
        for port in top.ports:
            if port in self.clocks:
                continue
            kind = "wire " if top.directions[port] == "output" else "logic"
            lines.append(f"  {kind} [{width_of(top, port) - 1}:0] {port};")
        lines.append("")
        lines.append(f"  {top.name} dut (")
        lines.append(",\n".join(f"    .{port}({port})" for port in top.ports))
        lines.append("  );")
        lines.append("")

        lines.append("  initial begin")
        lines.append("    done = 1'b0;")
        lines.append("    unknown = 0;")
        lines.append("    failures = 0;")
        for port, value in self.statics.items():
            lines.append(f"    {port} = {value};")
        for port in self.data_inputs:
            lines.append(f"    {port} = 'x;")
        for reset in self.resets:
            lines.append(f"    {reset.port} = 1'b0;")
        lines.append("  end")
        lines.append("")

        # RELEASE
        # Resets go high at a falling edge of their own clock, never before
        # their minimum count of rising edges. A reset that follows the first
        # one is held for at least the first one's minimum length after its
        # release, so the first domain runs alone for that long.
        lines.append("  // RELEASE")
        if first is None:
            latest = max(self.resets, key=lambda reset: reset.cycles * float(self.clocks[reset.clock]))
            lines.append("  initial begin")
            lines.append("    fork")
            for reset in self.resets:
                lines.append(f"      repeat ({reset.cycles}) @(posedge {reset.clock});")
            lines.append("    join")
            lines.append(f"    @(negedge {latest.clock});")
            self.release(lines, self.resets, "    ")
            lines.append("  end")
            lines.append("")
        else:
            lines.append("  initial begin")
            lines.append(f"    repeat ({first.cycles}) @(posedge {first.clock});")
            lines.append(f"    @(negedge {first.clock});")
            self.release(lines, [first], "    ")
            lines.append("  end")
            lines.append("")
            for reset in self.resets:
                if reset is first:
                    continue
                lines.append("  initial begin")
                lines.append("    fork")
                lines.append(f"      repeat ({reset.cycles}) @(posedge {reset.clock});")
                lines.append("      begin")
                lines.append(f"        wait ({first.port} === 1'b1);")
                lines.append(f"        repeat ({first.cycles}) @(posedge {first.clock});")
                lines.append("      end")
                lines.append("    join")
                lines.append(f"    @(negedge {reset.clock});")
                self.release(lines, [reset], "    ")
                lines.append("  end")
                lines.append("")

        # SAMPLES
        # Each checked output is sampled at the falling edges of its domain's
        # clock, from two periods of the slowest clock after the last release.
        # The first clock's count sets the length of the run, which also
        # covers every access.
        first_clock = next(iter(self.clocks))
        slowest = max(float(period) for period in self.clocks.values())
        released = " && ".join(f"{reset.port} === 1'b1" for reset in self.resets)
        by_clock = {clock: [] for clock in self.clocks}
        for port in self.checked:
            by_clock[self.resets[self.domain[port]].clock].append(port)

        lines.append("  // SAMPLES")
        lines.append("  logic checking = 1'b0;")
        lines.append(f"  logic accesses_done = 1'b{0 if self.accesses else 1};")
        for clock in self.clocks:
            lines.append(f"  int {clock}_samples = 0;")
        if self.accesses:
            lines.append("  int acknowledged = 0;")
        lines.append("")
        for clock, ports in by_clock.items():
            if clock != first_clock and not ports:
                continue
            lines.append("  initial begin")
            if clock == first_clock:
                lines.append(f"    wait ({released});")
                lines.append(f"    #({2 * slowest});")
                lines.append("    checking = 1'b1;")
                lines.append(f"    while ({clock}_samples < {self.args.cycles} || !accesses_done) begin")
            else:
                lines.append("    wait (checking);")
                lines.append("    while (checking) begin")
            lines.append(f"      @(negedge {clock});")
            lines.append(f"      {clock}_samples++;")
            for port in ports:
                lines.append(f"      if ($isunknown({port})) begin")
                lines.append("        unknown++;")
                lines.append("        if (unknown <= 8) begin")
                lines.append(f"          $display(\"%0t: {label}: {port} = %b\", $time, {port});")
                lines.append("        end")
                lines.append("      end")
            lines.append("    end")
            if clock == first_clock:
                counts = ", ".join(f"%0d {clock}" for clock in self.clocks)
                samples = ", ".join(f"{clock}_samples" for clock in self.clocks)
                summary = f"{label}: %0d unknown samples at {counts} edges"
                if self.accesses:
                    summary += f", %0d of {len(self.accesses)} accesses acknowledged"
                    samples += ", acknowledged"
                lines.append("    checking = 1'b0;")
                lines.append(f"    $display(\"{summary}\", unknown, {samples});")
                lines.append("    done = 1'b1;")
            lines.append("  end")
            lines.append("")

        if self.accesses:
            self.access_block(lines, label)

        lines.append("endmodule")
        lines.append("")
        return lines

    def access_block(self, lines, label):
        request, acknowledge = self.handshake
        clock = self.resets[self.domain[request]].clock
        bound = self.args.access_cycles
        held = sorted({port for settings, _ in self.accesses for port in settings})

        # The master drives at falling edges. It reads the acknowledge half a
        # cycle before the rising edge at which a master on the clock would
        # sample it, and changes its inputs half a cycle after that edge.
        lines.append("  // ACCESSES")
        lines.append("  int waited;")
        lines.append("  logic wrong;")
        lines.append("")
        lines.append("  initial begin")
        lines.append("    wait (checking);")
        lines.append("    begin : accesses_run")
        for number, (settings, expected) in enumerate(self.accesses, start=1):
            lines.append(f"      @(negedge {clock});")
            for port, value in settings.items():
                lines.append(f"      {port} = {value};")
            lines.append(f"      {request} = 1'b1;")
            lines.append("      waited = 0;")
            lines.append("      do begin")
            lines.append(f"        @(negedge {clock});")
            lines.append("        waited++;")
            lines.append(f"      end while ({acknowledge} !== 1'b1 && waited < {bound});")
            lines.append(f"      if ({acknowledge} !== 1'b1) begin")
            lines.append("        failures++;")
            lines.append(f"        $display(\"%0t: {label}: access {number} not acknowledged "
                         f"within {bound} {clock} cycles\", $time);")
            lines.append("        disable accesses_run;")
            lines.append("      end")
            lines.append("      acknowledged++;")
            lines.append(f"      $display(\"%0t: {label}: access {number} acknowledged after %0d {clock} cycles\", "
                         "$time, waited);")
            lines.append("      wrong = 1'b0;")
            for port, value in expected.items():
                lines.append(f"      if ({port} !== {value}) begin")
                lines.append("        wrong = 1'b1;")
                lines.append(f"        $display(\"%0t: {label}: access {number} gave {port} = %h, "
                             f"expected %h\", $time, {port}, {value});")
                lines.append("      end")
            lines.append("      failures += wrong;")
            lines.append(f"      @(negedge {clock});")
            lines.append(f"      {request} = 1'b0;")
            for port in held:
                lines.append(f"      {port} = '0;")
        lines.append("    end")
        lines.append(f"    repeat ({TRAILING_CYCLES}) @(negedge {clock});")
        lines.append("    accesses_done = 1'b1;")
        lines.append("  end")
        lines.append("")

    def testbench(self):
        orders = release_orders(self.resets)
        lines = ["// Written by scripts/reset_x.py from the netlist's ports.", "`timescale 1ns/1ps", ""]
        for index, (label, first) in enumerate(orders):
            lines.extend(self.order_module(index, label, first))

        lines.append("module reset_x_tb;")
        lines.append("")
        for port, period in self.clocks.items():
            lines.append(f"  logic {port} = 1'b0;")
            lines.append(f"  always #({float(period) / 2}) {port} = ~{port};")
        lines.append("")
        for index, _ in enumerate(orders):
            lines.append(f"  logic done_{index};")
            lines.append(f"  int unknown_{index};")
            lines.append(f"  int failures_{index};")
        lines.append("")
        for index, _ in enumerate(orders):
            connections = [f".{clock}({clock})" for clock in self.clocks]
            connections += [f".done(done_{index})", f".unknown(unknown_{index})", f".failures(failures_{index})"]
            lines.append(f"  reset_x_order_{index} order_{index} ({', '.join(connections)});")
        lines.append("")

        every = " && ".join(f"done_{index}" for index, _ in enumerate(orders))
        unknown = " + ".join(f"unknown_{index}" for index, _ in enumerate(orders))
        failures = " + ".join(f"failures_{index}" for index, _ in enumerate(orders))
        bits = sum(width_of(self.top, port) for port in self.checked)
        lines.append("  initial begin")
        lines.append(f"    wait ({every});")
        runs = "1 release from X" if len(orders) == 1 else f"{len(orders)} release orders, each from X"
        lines.append(f"    $display(\"checked {len(self.checked)} outputs ({bits} bits) after {runs}\");")
        lines.append(f"    $display(\"FIGURE reset_x_unknown_samples %0d\", {unknown});")
        if self.accesses:
            lines.append(f"    $display(\"FIGURE reset_x_failed_accesses %0d\", {failures});")
        lines.append(f"    if ({unknown} != 0 || {failures} != 0) begin")
        if self.accesses:
            lines.append(f"      $error(\"RESET FAIL: %0d samples with an unknown control output, "
                         f"%0d failed accesses\", {unknown}, {failures});")
        else:
            lines.append(f"      $error(\"RESET FAIL: %0d samples with an unknown control output\", {unknown});")
        lines.append("    end else begin")
        lines.append("      $display(\"RESET PASS\");")
        lines.append("    end")
        lines.append("    $finish;")
        lines.append("  end")
        lines.append("")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, metavar="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=CLOCK:CYCLES[:PORTS]",
                        help="active-low reset, its clock, its minimum length, and the ports of its domain")
    parser.add_argument("--static", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--check", required=True, help="outputs that must be known, comma separated, * allowed")
    parser.add_argument("--cycles", type=int, default=100, help="cycles of the first clock checked after the resets")
    parser.add_argument("--handshake", metavar="REQUEST:ACKNOWLEDGE",
                        help="four-phase request input and acknowledge output of a register port")
    parser.add_argument("--access", action="append", default=[], metavar="PORT=VALUE,...[:PORT=VALUE,...]",
                        help="inputs held with the request, then outputs expected with the acknowledge")
    parser.add_argument("--access-cycles", type=int, default=64,
                        help="cycles of the port's clock within which each access must be acknowledged")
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
        resets.append(Reset(port, fields[0], int(fields[1]), patterns))

    named = list(clocks) + [reset.port for reset in resets] + list(statics)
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

    # Each data input and checked output belongs to the domain of the first
    # reset whose patterns name it, else to the first reset. An input is X
    # while the reset of its domain is held.
    domain = {}
    for port in top.ports:
        domain[port] = 0
        for index, reset in enumerate(resets):
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in reset.patterns):
                domain[port] = index
                break

    # REGISTER PORT
    handshake = None
    accesses = []
    if args.access and not args.handshake:
        print("FAIL: --access needs --handshake")
        return 1
    if args.handshake:
        request, _, acknowledge = args.handshake.partition(":")
        if top.directions.get(request) != "input" or request in named:
            print(f"FAIL: {request} is not a data input of {args.top}")
            return 1
        if top.directions.get(acknowledge) != "output":
            print(f"FAIL: {args.top} has no output {acknowledge}")
            return 1
        handshake = (request, acknowledge)
        try:
            for entry in args.access:
                settings, _, expected = entry.partition(":")
                accesses.append((parse_values(settings, top, "input"), parse_values(expected, top, "output")))
        except ValueError as error:
            print(f"FAIL: cannot read access: {error}")
            return 1
        strays = [port for settings, _ in accesses for port in settings
                  if port in named or port == request or domain[port] != domain[request]]
        if strays:
            print(f"FAIL: {', '.join(strays)}: not a data input in the domain of {request}")
            return 1
        if not accesses:
            print("FAIL: --handshake without an --access")
            return 1

    bench = Bench(args, top, clocks, statics, resets, domain, checked, handshake, accesses)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_x_tb.sv").write_text(bench.testbench())
    orders = ", ".join(label for label, _ in release_orders(resets))
    print(f"{args.top}: {len(checked)} outputs checked ({', '.join(checked)}), "
          f"{len(bench.data_inputs)} inputs X during reset, {len(accesses)} accesses, released {orders}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
