#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist

CLOCK_GATE = re.compile(r"^ICGx\d+_")
UNITS_PS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 1000, "ps": 1, "fs": 0.001}
BENCH = "twc_tile_tb"
DUT = "dut"

# TILE CONSTANTS
FIRST_GATED_RANK = 1
LAST_GATED_RANK = 14
TAP_HIT = 14              # rank_hit[TAP_RANK-1] writes the delay line
DELAY_ENTRIES = 13
NUM_PIXELS = 16
NUM_TOT_BINS = 5
NUM_THRESHOLDS = NUM_TOT_BINS - 1
REGION_OFFSET = 0
REGION_SLOPE = 1
REGION_INTERCEPT = 2
REGION_THRESHOLD = 3
ADDRESS_BITS = 10
POINTER_BITS = 4
HIT_FLAGS = range(0, TAP_HIT + 1)

# Registers that the rules read, by their RTL names
REGISTERS = {
    "rank_hit": "rank_hit",
    "delay_pointer": "delay_pointer",
    "bus_sel": "u_tile_bus.bus_sel",
    "bus_we": "u_tile_bus.bus_we",
    "bus_addr": "u_tile_bus.bus_addr",
}
PORTS = ["clk", "csr_sel"]


class CheckError(Exception):
    pass


# RULES
# Gates with the same rule key share one enable condition, which is evaluated
# once per clock edge.
def rank_rule(rank):
    rank = int(rank)
    if not FIRST_GATED_RANK <= rank <= LAST_GATED_RANK:
        raise CheckError(f"rank {rank} has no hit-gated registers")
    return (f"rank {rank}", ("rank", rank))


def word_index(value, count, what):
    value = int(value)
    if value >= count:
        raise CheckError(f"the tile has no {what} {value}")
    return value


def entry_rule(entry):
    return ("delay line", ("entry", word_index(entry, DELAY_ENTRIES, "delay line entry")))


def offset_rule(pixel):
    return ("offset words", ("word", REGION_OFFSET, word_index(pixel, NUM_PIXELS, "pixel")))


def table_rule(group, region, pixel, tot_bin):
    pixel = word_index(pixel, NUM_PIXELS, "pixel")
    tot_bin = word_index(tot_bin, NUM_TOT_BINS, "TOT bin")
    return (group, ("word", region, (pixel << 3) | tot_bin))


def threshold_rule(index):
    return ("thresholds", ("word", REGION_THRESHOLD, word_index(index, NUM_THRESHOLDS, "threshold")))


BUS_INPUT_RULE = ("bus input", ("request",))
BUS_READ_RULE = ("bus read", ("read",))

# Gate names to rules. A gate that no pattern takes fails the check.
RULES = [
    (r"field_rank\[(\d+)\]\.u_gate", lambda m: rank_rule(m[1])),
    (r"u_reciprocal\.rank\[(\d+)\]\.(forward\.)?u_gate", lambda m: rank_rule(m[1])),
    (r"u_coef_store\.copy_half\[\d+\]\.u_gate", lambda m: rank_rule(8)),
    (r"u_coef_store\.u_offset_select_gate", lambda m: rank_rule(9)),
    (r"u_coef_store\.bin_select\[\d+\]\.u_gate", lambda m: rank_rule(9)),
    (r"rank9_half\[\d+\]\.u_(toa|tot)_gate", lambda m: rank_rule(9)),
    (r"u_rank10_select_gate", lambda m: rank_rule(10)),
    (r"rank10_half\[\d+\]\.u_(tot|base)_gate", lambda m: rank_rule(10)),
    (r"rank11_half\[\d+\]\.u_(walk|base)_gate", lambda m: rank_rule(11)),
    (r"rank12_half\[\d+\]\.u_gate", lambda m: rank_rule(12)),
    (r"word_half\[\d+\]\.u_rank(\d+)_gate", lambda m: rank_rule(m[1])),
    (r"entry\[(\d+)\]\.u_(low|high)_gate", lambda m: entry_rule(m[1])),
    (r"u_coef_store\.pixel\[(\d+)\]\.u_offset_gate", lambda m: offset_rule(m[1])),
    (r"u_coef_store\.pixel\[(\d+)\]\.bin\[(\d+)\]\.u_slope_gate",
     lambda m: table_rule("slope words", REGION_SLOPE, m[1], m[2])),
    (r"u_coef_store\.pixel\[(\d+)\]\.bin\[(\d+)\]\.u_intercept_gate",
     lambda m: table_rule("intercept words", REGION_INTERCEPT, m[1], m[2])),
    (r"u_coef_store\.threshold\[(\d+)\]\.u_threshold_gate", lambda m: threshold_rule(m[1])),
    (r"u_tile_bus\.u_read_(word|table|threshold)_gate", lambda m: BUS_READ_RULE),
    (r"u_tile_bus\.u_(addr|wdata)_gate", lambda m: BUS_INPUT_RULE),
]
RULES = [(re.compile(pattern + r"\.u_icg"), make) for pattern, make in RULES]

# Groups that the tile must hold, so that a lost gate group is not a pass.
REQUIRED_GROUPS = [f"rank {rank}" for rank in range(FIRST_GATED_RANK, LAST_GATED_RANK + 1)] + [
    "delay line", "offset words", "slope words", "intercept words", "thresholds", "bus input", "bus read"]


def describe(key):
    if key[0] == "request":
        return "csr_sel at the pin"
    if key[0] == "read":
        return "bus_sel and not bus_we"
    if key[0] == "rank":
        return f"rank_hit[{key[1] - 1}]"
    if key[0] == "entry":
        return f"rank_hit[{TAP_HIT}] and delay_pointer == {key[1]}"
    region, index = key[1], key[2]
    if region == REGION_OFFSET:
        word = f"offset {index}"
    elif region == REGION_THRESHOLD:
        word = f"threshold {index}"
    else:
        kind = "slope" if region == REGION_SLOPE else "intercept"
        word = f"{kind} {index >> 3} bin {index & 7}"
    return f"a bus write of {word}"


def rule_of(name):
    for pattern, make in RULES:
        match = pattern.fullmatch(name)
        if match:
            return make(match)
    return None


# NETLIST
def read_design(path):
    modules = netlist.read_netlists([path])
    if "twc_tile" not in modules:
        raise CheckError(f"{path} holds no module twc_tile")
    module = modules["twc_tile"]

    gates = []
    unmapped = []
    for instance in module.instances:
        if not CLOCK_GATE.match(instance.cell):
            continue
        if "GCLK" not in instance.pins:
            raise CheckError(f"clock gate {instance.name} has no GCLK connection")
        try:
            rule = rule_of(instance.name)
        except CheckError as error:
            raise CheckError(f"clock gate {instance.name}: {error}")
        if rule is None:
            unmapped.append(instance.name)
        else:
            gates.append((instance.name, instance.cell, rule[0], rule[1]))

    # Registers by their RTL bit name, with the pin that holds the value. A
    # clone carries its origin's name and a suffix, so the shortest name wins.
    registers = {}
    register_name = re.compile(r"(.+?)(\[\d+\])?(\$\w+)?")
    wanted = {path: signal for signal, path in REGISTERS.items()}
    for instance in module.instances:
        match = register_name.fullmatch(instance.name)
        if not match or match[1] not in wanted or not instance.cell.startswith(("DFF", "SDF")):
            continue
        bit = wanted[match[1]] + (match[2] or "")
        if "Q" in instance.pins:
            pin, inverted = "Q", False
        elif "QN" in instance.pins:
            pin, inverted = "QN", True
        else:
            raise CheckError(f"register {instance.name} has neither Q nor QN connected")
        if bit in registers and len(registers[bit][0]) <= len(instance.name):
            continue
        registers[bit] = (instance.name, pin, inverted)
    return gates, sorted(unmapped), registers


def needed_bits():
    bits = [f"rank_hit[{rank}]" for rank in HIT_FLAGS]
    bits += [f"delay_pointer[{bit}]" for bit in range(POINTER_BITS)]
    bits += ["bus_sel", "bus_we"] + [f"bus_addr[{bit}]" for bit in range(ADDRESS_BITS)]
    return bits


def escaped(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


def write_probe(path, gates, registers):
    scope = f"{BENCH}.{DUT}"
    lines = ["module gating_probe;", "", "  string file;", "", "  initial begin",
             '    if (!$value$plusargs("gating_vcd=%s", file))',
             '      $fatal(1, "no +gating_vcd=FILE");',
             "    $dumpfile(file);"]
    for port in PORTS:
        lines.append(f"    $dumpvars(0, {scope}.{port});")
    for bit in needed_bits():
        instance, pin, _ = registers[bit]
        lines.append(f"    $dumpvars(0, {scope}.{escaped(instance)}.{pin});")
    for name, *_ in gates:
        lines.append(f"    $dumpvars(0, {scope}.{escaped(name)}.GCLK);")
    lines += ["  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# VALUE CHANGE DUMP
def read_edges(path, signals, gate_names):
    """Per rising edge of clk: the signals before it and the gates that pulsed."""
    codes = {}
    scopes = []
    scale = None
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                while "$end" not in words:
                    words += next(dump).split()
                match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:words.index("$end")]))
                if not match:
                    raise CheckError(f"{path}: cannot read {' '.join(words)}")
                scale = int(match[1]) * UNITS_PS[match[2]]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append(tuple(scopes[2:]) + (words[4],))
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            raise CheckError(f"{path} has no timescale")
        wanted = {}
        for code, names in codes.items():
            for name in names:
                if len(name) == 1 and name[0] in PORTS:
                    wanted.setdefault(code, []).append(("port", name[0]))
                elif name in signals:
                    wanted.setdefault(code, []).append(("signal", signals[name]))
                elif len(name) == 2 and name[1] == "GCLK" and name[0] in gate_names:
                    wanted.setdefault(code, []).append(("gate", name[0]))
        found = {target for targets in wanted.values() for target in targets}
        missing = [target for target in [("port", port) for port in PORTS]
                   + [("signal", signal) for signal in set(signals.values())]
                   + [("gate", gate) for gate in gate_names] if target not in found]
        if missing:
            raise CheckError(f"{path} lacks {len(missing)} signals, first {missing[0][1]}")

        values = {target: "x" for targets in wanted.values() for target in targets}
        edges = []
        glitches = []
        time = None
        changes = []

        def settle():
            rises = set()
            clock_rose = False
            before = dict(values)
            for code, value in changes:
                for target in wanted.get(code, ()):
                    old = values[target]
                    values[target] = value
                    if old == "0" and value == "1":
                        if target == ("port", "clk"):
                            clock_rose = True
                        elif target[0] == "gate":
                            rises.add(target[1])
            if clock_rose:
                unknown = sorted(target[1] for target in wanted_targets
                                 if target[0] == "gate" and values[target] not in "01")
                edges.append((time, before, rises, unknown))
            elif rises:
                glitches.append((time, sorted(rises)))

        wanted_targets = set(values)
        for line in dump:
            if line.startswith("#"):
                if changes:
                    settle()
                time = int(line[1:]) * scale
                changes = []
            elif line[0] in "01xzXZ":
                changes.append((line[1:].strip(), line[0].lower()))
            elif line[0] in "bBrR":
                raise CheckError(f"{path}: vector value in a dump of single bits: {line.strip()}")
        if changes:
            settle()
    return edges, glitches


def bench_verdict(path, run):
    """The bench's verdict, once the run has reached its summary line."""
    text = path.read_text(errors="replace")
    if not re.search(rf"^test {re.escape(run)}: \d+ edges", text, flags=re.M):
        raise CheckError(f"the {run} run did not reach the bench's summary, see {path}")
    verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, flags=re.M)
    return f"BENCH {verdict[-1]}" if verdict else "no bench verdict"


def value_of(before, name):
    return before[("signal", name)]


def bits_value(before, name, count):
    """The unsigned value of a register's bits, or None if one is unknown."""
    total = 0
    for bit in range(count):
        value = value_of(before, f"{name}[{bit}]")
        if value not in "01":
            return None
        total |= int(value) << bit
    return total


def evaluate(keys, before):
    """Allowed (True or False) or unknown (None) for every rule key at one edge."""
    hits = {}
    for rank in HIT_FLAGS:
        value = value_of(before, f"rank_hit[{rank}]")
        hits[rank] = None if value not in "01" else value == "1"
    pointer = bits_value(before, "delay_pointer", POINTER_BITS)
    sel, we = value_of(before, "bus_sel"), value_of(before, "bus_we")
    if "0" in (sel, we):
        write = False
    elif sel == "1" and we == "1":
        write = True
    else:
        write = None
    address = bits_value(before, "bus_addr", ADDRESS_BITS) if write else None
    if sel == "0" or we == "1":
        read = False
    elif sel == "1" and we == "0":
        read = True
    else:
        read = None
    request = before[("port", "csr_sel")]
    request = None if request not in "01" else request == "1"

    result = {}
    for key in keys:
        if key[0] == "request":
            result[key] = request
        elif key[0] == "read":
            result[key] = read
        elif key[0] == "rank":
            result[key] = hits[key[1] - 1]
        elif key[0] == "entry":
            tap = hits[TAP_HIT]
            if tap is False:
                result[key] = False
            elif tap is None or pointer is None:
                result[key] = None
            else:
                result[key] = pointer == key[1]
        else:
            if write is False:
                result[key] = False
            elif write is None or address is None:
                result[key] = None
            else:
                result[key] = word_written(address, key[1], key[2])
    return result


def word_written(address, region, index):
    return address >> 8 == region and address & 0xFF == index


# CHECK
def check(args):
    gates, unmapped, registers = read_design(args.netlist)
    problems = [f"clock gate {name} maps to no rule" for name in unmapped]
    groups = {}
    for name, _, group, key in gates:
        groups.setdefault(group, []).append((name, key))
    problems += [f"no clock gate of {group} in {args.netlist}" for group in REQUIRED_GROUPS if group not in groups]
    missing = [bit for bit in needed_bits() if bit not in registers]
    if missing:
        raise CheckError(f"no register for {', '.join(missing)} in {args.netlist}")
    print(f"{len(gates) + len(unmapped)} clock gates in {args.netlist}, {len(gates)} mapped to a rule")

    signals = {}
    for bit in needed_bits():
        instance, pin, _ = registers[bit]
        signals[(instance, pin)] = bit
    gate_names = {name for name, *_ in gates}
    keys = {key for *_, key in gates}

    allowed = {key: set() for key in keys}
    unknown = {key: set() for key in keys}
    pulses = {name: set() for name in gate_names}
    unknown_clocks = {}
    edge_times = []
    for run in args.run:
        dump = Path(args.folder) / f"{run}.vcd"
        bench = bench_verdict(Path(args.folder) / f"{run}.log", run)
        edges, glitches = read_edges(dump, signals, gate_names)
        if not edges:
            raise CheckError(f"{dump} holds no rising edge of clk")
        for time, names in glitches:
            problems.append(f"{len(names)} gates, first {names[0]}, clocked between edges of clk "
                            f"at {time / 1000:.3f} ns of {dump.name}")
        for time, before, rises, unknown_gates in edges:
            index = len(edge_times)
            edge_times.append((dump, time))
            # SDFH flops have only QN
            state = {}
            for bit in signals.values():
                value = before[("signal", bit)]
                if registers[bit][2] and value in "01":
                    value = "1" if value == "0" else "0"
                state[("signal", bit)] = value
            state[("port", "csr_sel")] = before[("port", "csr_sel")]
            for key, verdict in evaluate(keys, state).items():
                if verdict is None:
                    unknown[key].add(index)
                elif verdict:
                    allowed[key].add(index)
            for name in rises:
                pulses[name].add(index)
            for name in unknown_gates:
                unknown_clocks.setdefault(name, index)
        print(f"{run} run: {len(edges)} clock edges, {bench}")

    def where(index):
        dump, time = edge_times[index]
        return f"edge at {time / 1000:.3f} ns of {Path(dump).name}"

    # PER GATE
    for name, _, group, key in sorted(gates):
        condition = describe(key)
        extra = sorted(pulses[name] - allowed[key])
        missed = sorted(allowed[key] - pulses[name])
        if unknown[key]:
            problems.append(f"{name} ({group}): {condition} unknown at {len(unknown[key])} edges, "
                            f"first the {where(min(unknown[key]))}")
        if name in unknown_clocks:
            problems.append(f"{name} ({group}): gated clock unknown at the {where(unknown_clocks[name])}")
        if extra:
            problems.append(f"{name} ({group}) clocked in {len(extra)} cycles without {condition}, "
                            f"first at the {where(extra[0])}")
        if allowed[key] and not pulses[name]:
            problems.append(f"{name} ({group}) never clocked, although {condition} held in {len(allowed[key])} cycles")
        elif missed:
            problems.append(f"{name} ({group}) missed {len(missed)} of {len(allowed[key])} cycles with {condition}, "
                            f"first at the {where(missed[0])}")

    # PER GROUP
    print(f"{'group':<16} {'gates':>5} {'cycles':>7} {'allowed':>8} {'pulses':>8} {'without':>8} {'missed':>7}")
    total = [0, 0, 0, 0, 0]
    for group in sorted(groups, key=group_order):
        members = groups[group]
        cycles = set().union(*(allowed[key] for _, key in members))
        expected = sum(len(allowed[key]) for _, key in members)
        counted = sum(len(pulses[name]) for name, _ in members)
        extra = sum(len(pulses[name] - allowed[key]) for name, key in members)
        missed = sum(len(allowed[key] - pulses[name]) for name, key in members)
        print(f"{group:<16} {len(members):>5} {len(cycles):>7} {expected:>8} {counted:>8} {extra:>8} {missed:>7}")
        for position, value in enumerate([len(members), expected, counted, extra, missed]):
            total[position] += value
    print(f"{'all':<16} {total[0]:>5} {'':>7} {total[1]:>8} {total[2]:>8} {total[3]:>8} {total[4]:>7}")
    print(f"FIGURE gating_gates_mapped {len(gates)}")
    print(f"FIGURE gating_pulses_without_enable {total[3]}")

    if problems:
        for problem in problems[:args.max_reports]:
            print(f"FAIL: {problem}")
        if len(problems) > args.max_reports:
            print(f"FAIL: {len(problems) - args.max_reports} more problems")
        print(f"GATING FAIL: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
        return 1
    print("GATING PASS")
    return 0


def group_order(group):
    match = re.fullmatch(r"rank (\d+)", group)
    if match:
        return (0, int(match[1]), group)
    return (1, 0, group)


def probe(args):
    gates, unmapped, registers = read_design(args.netlist)
    missing = [bit for bit in needed_bits() if bit not in registers]
    if missing:
        raise CheckError(f"no register for {', '.join(missing)} in {args.netlist}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # Unmapped gates are dumped too, and the check fails on them.
    everything = gates + [(name, None, None, None) for name in unmapped]
    write_probe(out / "gating_probe.sv", everything, registers)
    print(f"probe of {len(everything)} clock gates and {len(needed_bits())} register bits in {out / 'gating_probe.sv'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probe_parser = commands.add_parser("probe", help="write the dump module for the bench")
    probe_parser.add_argument("--netlist", required=True)
    probe_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check", help="count gated clock pulses against their rules")
    check_parser.add_argument("--netlist", required=True)
    check_parser.add_argument("--folder", required=True, help="the runs' dumps and logs")
    check_parser.add_argument("--run", action="append", required=True, help="a bench run, NAME.vcd and NAME.log")
    check_parser.add_argument("--max-reports", type=int, default=20)
    args = parser.parse_args()
    try:
        return probe(args) if args.command == "probe" else check(args)
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
