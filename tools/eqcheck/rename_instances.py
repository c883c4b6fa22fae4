#!/usr/bin/env python3
import argparse
import re
import sys

# INSTANCE LINES
# The netlists come from the router's write_verilog or from synthesis, where
# an instance starts its line with its cell and name.
INSTANCE = re.compile(r'^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()')
SIMPLE = re.compile(r'[A-Za-z_][\w$]*')


def identifier(name):
    return name if SIMPLE.fullmatch(name) else '\\' + name + ' '


def plain(token):
    return token[1:-1] if token.startswith('\\') else token


def instances(lines):
    found = {}
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(2) not in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            found.setdefault(plain(match.group(4)), []).append((index, match.group(2)))
    return found


def read_map(path):
    pairs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if number == 1:
                if fields != ['netlist', 'reference']:
                    sys.exit(f'{path}: the header must be "netlist<TAB>reference"')
                continue
            if not line.strip():
                continue
            if len(fields) != 2 or not all(fields):
                sys.exit(f'{path}:{number}: a pair needs two names, separated by one tab')
            pairs.append((number, fields[0], fields[1]))
    if not pairs:
        sys.exit(f'{path}: no pairs')
    return pairs


def main():
    parser = argparse.ArgumentParser(description='Renames instances of a netlist copy after the registers of a reference netlist.')
    parser.add_argument('--map', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    pairs = read_map(args.map)
    with open(args.netlist) as handle:
        lines = handle.read().split('\n')
    with open(args.reference) as handle:
        reference = instances(handle.read().split('\n'))
    netlist = instances(lines)

    # CHECKS
    sources = {source for _, source, _ in pairs}
    errors = []
    for number, source, target in pairs:
        if len(netlist.get(source, [])) != 1:
            errors.append(f'line {number}: {source} is not one instance of the netlist')
        if len(reference.get(target, [])) != 1:
            errors.append(f'line {number}: {target} is not one instance of the reference')
        if target in netlist and target not in sources:
            errors.append(f'line {number}: {target} is already an instance of the netlist')
    for name in sources:
        if sum(source == name for _, source, _ in pairs) > 1:
            errors.append(f'{name} is renamed twice')
    targets = [target for _, _, target in pairs]
    for name in set(targets):
        if targets.count(name) > 1:
            errors.append(f'{name} is taken twice')
    if errors:
        sys.exit('\n'.join(f'{args.map}: {error}' for error in errors))

    # RENAMING
    # Every pair is applied to the lines as read, so a map may swap two names.
    for number, source, target in pairs:
        index, cell = netlist[source][0]
        match = INSTANCE.match(lines[index])
        lines[index] = (match.group(1) + cell + match.group(3) + identifier(target)
                        + match.group(5) + lines[index][match.end():])
        print(f'renamed {source} ({cell}) to {target} ({reference[target][0][1]})')

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines))


if __name__ == '__main__':
    main()
