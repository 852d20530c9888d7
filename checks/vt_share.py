#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import Netlist

FLAVORS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|FILLCELL|DECAP)')
MASTER = re.compile(r'_ASAP7_75t_(SL|L|R)$')


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS', text, re.M | re.S)
    if not section:
        raise ValueError(f'{path} has no complete COMPONENTS section')
    components = []
    for statement in section.group(2).split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'-\s+(\S+)\s+(\S+)(.*)$', statement, re.S)
        if not match:
            raise ValueError(f'{path}: cannot read component "{statement[:60]}"')
        status = re.search(r'\+\s+(PLACED|FIXED|COVER|UNPLACED)', match.group(3))
        components.append((match.group(1), match.group(2), status.group(1) if status else 'UNPLACED'))
    if len(components) != int(section.group(1)):
        raise ValueError(f'{path} declares {section.group(1)} components and lists {len(components)}')
    return components


def netlist_components(path):
    netlist = Netlist(path)
    return [(name, master, 'PLACED') for name, (master, _) in netlist.instances.items()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout', help='a DEF, or a Verilog netlist (.v)')
    parser.add_argument('--macro', nargs='*', default=[])
    parser.add_argument('--limit', type=float, default=28.0, help='largest SLVT share, percent')
    args = parser.parse_args()

    try:
        if args.layout.endswith('.v'):
            components = netlist_components(args.layout)
        else:
            components = def_components(args.layout)
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        return 1

    counts = Counter()
    unknown = Counter()
    unplaced = []
    for name, master, status in components:
        if master in args.macro:
            counts['macro'] += 1
            continue
        if PHYSICAL.match(master):
            counts['physical'] += 1
            continue
        flavor = MASTER.search(master)
        if not flavor:
            unknown[master] += 1
            continue
        if status not in ('PLACED', 'FIXED'):
            unplaced.append(name)
        counts[FLAVORS[flavor.group(1)]] += 1

    cells = sum(counts[flavor] for flavor in FLAVORS.values())
    print(f'standard cells {cells} (fill, tap and decap {counts["physical"]}, macros {counts["macro"]} left out)')
    for flavor in ('LVT', 'RVT', 'SLVT'):
        share = 100.0 * counts[flavor] / cells if cells else 0.0
        print(f'{flavor:<5} {counts[flavor]:>7} {share:6.2f}%')

    failures = []
    if cells == 0:
        failures.append('no standard cells were read')
    if unknown:
        failures.append(f'masters of no known flavor: {", ".join(sorted(unknown))}')
    if unplaced:
        failures.append(f'{len(unplaced)} cells are not placed, such as {unplaced[0]}')
    if cells and 100.0 * counts['SLVT'] / cells > args.limit:
        failures.append(f'SLVT share {100.0 * counts["SLVT"] / cells:.2f}% is over {args.limit}%')
    for failure in failures:
        print(f'FAIL {failure}')
    print('vt share: ' + ('FAIL' if failures else 'pass'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
