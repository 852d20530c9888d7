#!/usr/bin/env python3
"""Copies the wiring of named nets from a scratch DEF into the patched DEF, leaving every other
line of the patched DEF as it is."""
import argparse
import re
import sys


def net_statements(lines):
    # the statements of the NETS section by net name, as (first, last) line indices
    statements = {}
    start = next(index for index, line in enumerate(lines) if re.match(r'NETS \d+ ;', line))
    index = start + 1
    while not lines[index].startswith('END NETS'):
        match = re.match(r'\s*- (\S+)', lines[index])
        if not match:
            raise ValueError(f'line {index + 1}: no net statement: {lines[index].strip()[:60]}')
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        statements[match.group(1)] = (first, index)
        index += 1
    return statements


def connections(lines, first, last):
    text = ' '.join(lines[first:last + 1])
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+')[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.patched) as handle:
        patched = handle.read().split('\n')
    with open(args.scratch) as handle:
        scratch = handle.read().split('\n')
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    patched_nets = net_statements(patched)
    scratch_nets = net_statements(scratch)

    replacements = {}
    for name in names:
        escaped = re.sub(r'([\[\]])', r'\\\1', name)
        key = name if name in patched_nets else escaped
        if key not in patched_nets or key not in scratch_nets:
            print(f'def splice: net {name} is missing from the patched or the scratch DEF')
            return 1
        first, last = scratch_nets[key]
        if connections(scratch, first, last) != connections(patched, *patched_nets[key]):
            print(f'def splice: net {name} connects other pins in the scratch DEF')
            return 1
        if not any('ROUTED' in line for line in scratch[first:last + 1]):
            print(f'def splice: net {name} has no wiring in the scratch DEF')
            return 1
        replacements[patched_nets[key][0]] = (patched_nets[key][1], scratch[first:last + 1])

    spliced = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, statement = replacements[index]
            spliced += statement
            index = last + 1
        else:
            spliced.append(patched[index])
            index += 1
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(spliced))
    print(f'def splice: wiring of {len(replacements)} nets copied into {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
