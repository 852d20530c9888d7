#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from liberty import read_cells
from netlist import Netlist


class ChainError(Exception):
    pass


def connectivity(netlist, cells):
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if net is not None and pin in cell.inputs:
                loads[net].append((name, pin))
    for target, source in netlist.aliases:
        if source is not None:
            loads[source].append(('=', target))
    for port in netlist.port_bits('output'):
        loads[port].append(('port', port))
    return loads


def next_stop(net, loads, netlist, cells):
    # through buffers, inverters and assigns to the scan inputs and output ports that the net reaches
    stops = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == 'port':
                stops.append(('port', pin, inverted))
                continue
            if name == '=':
                pending.append((pin, inverted))
                continue
            master, pins = netlist.instances[name]
            cell = cells[master]
            scan = cell.scan_pins()
            if scan and pin == scan[0]:
                stops.append(('flop', name, inverted))
            elif cell.is_buffer() or cell.is_inverter():
                output = pins.get(next(iter(cell.outputs)))
                if output is not None:
                    pending.append((output, inverted ^ cell.is_inverter()))
    return stops


def trace_chain(index, netlist, cells, loads, scan_in, scan_out):
    start = f'{scan_in}[{index}]'
    if start not in netlist.port_bits('input'):
        raise ChainError(f'port {start} is missing')
    flops = []
    inverted = False
    net = start
    visited = set()
    while True:
        stops = [stop for stop in next_stop(net, loads, netlist, cells)
                 if stop[0] == 'flop' or stop[1].startswith(scan_out + '[')]
        if not stops:
            where = flops[-1] if flops else start
            raise ChainError(f'broken after {where} ({len(flops)} flops): no scan input or {scan_out} follows')
        if len(stops) > 1:
            names = ', '.join(stop[1] for stop in stops[:4])
            raise ChainError(f'forks after {flops[-1] if flops else start}: {names}')
        kind, name, path_inverted = stops[0]
        inverted ^= path_inverted
        if kind == 'port':
            return flops, name, inverted
        if name in visited:
            raise ChainError(f'loops back to {name}')
        visited.add(name)
        master, pins = netlist.instances[name]
        _, _, output, flop_inverts = cells[master].scan_pins()
        inverted ^= flop_inverts
        flops.append(name)
        net = pins.get(output)
        if net is None:
            raise ChainError(f'{name} has no {output} connection')


def trace(args):
    netlist = Netlist(args.netlist)
    cells = read_cells(args.liberty, netlist.masters())
    loads = connectivity(netlist, cells)
    macros = set(args.macro or [])
    unknown = sorted(netlist.masters() - set(cells) - macros)
    unknown = [master for master in unknown
               if any(pins for m, pins in netlist.instances.values() if m == master)]
    if unknown:
        print(f'cells without a liberty view: {", ".join(unknown)}')
        return 1

    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if master in cells and cells[master].scan_pins()}
    plain_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if master in cells and cells[master].state and name not in scan_flops)

    failures = []
    lengths = []
    chained = set()
    records = []
    print(f'{"chain":>5} {"length":>7} {"inverted":>8}  end')
    for index in range(args.chains):
        try:
            flops, end, inverted = trace_chain(index, netlist, cells, loads, args.scan_in, args.scan_out)
        except ChainError as error:
            print(f'{index:>5} {"-":>7} {"-":>8}  {error}')
            failures.append(f'chain {index} {error}')
            records.append((0, 0))
            continue
        expected_end = f'{args.scan_out}[{index}]'
        print(f'{index:>5} {len(flops):>7} {"yes" if inverted else "no":>8}  {end}')
        if end != expected_end:
            failures.append(f'chain {index} ends at {end}, not {expected_end}')
        if not flops:
            failures.append(f'chain {index} holds no flop')
        shared = chained & set(flops)
        if shared:
            failures.append(f'chain {index} shares {len(shared)} flops with another chain')
        chained |= set(flops)
        lengths.append(len(flops))
        records.append((len(flops), int(inverted)))

    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f'chains are unbalanced: {min(lengths)} to {max(lengths)} flops')
    left = sorted(scan_flops - chained)
    if left:
        failures.append(f'{len(left)} scan flops are on no chain, such as {", ".join(left[:3])}')
    if plain_flops:
        failures.append(f'{len(plain_flops)} flops have no scan input, such as {", ".join(plain_flops[:3])}')
    print(f'scan flops {len(scan_flops)}, chained {len(chained)}, without scan {len(plain_flops)}')

    # one word a chain for the testbench, with the inversion in bit 31 and the length below it
    with open(args.expected, 'w') as handle:
        for length, inverted in records:
            handle.write(f'{(inverted << 31) | length:08x}\n')

    for failure in failures:
        print(f'FAIL {failure}')
    return 1 if failures else 0


def verdict(args):
    expected = []
    with open(args.expected) as handle:
        for line in handle:
            word = int(line, 16)
            expected.append((word & 0x7fffffff, word >> 31))
    results = {}
    finished = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r'\s*scan chain (\d+) length (\d+) inverted (\d) compared (\d+) '
                             r'mismatches (\d+) first (-?\d+) found (-?\d+)', line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line.strip() == 'scan shift done':
                finished = True
    failures = []
    print(f'{"chain":>5} {"length":>7} {"compared":>8} {"mismatches":>10}  pattern')
    for index, (length, inverted) in enumerate(expected):
        if index not in results:
            print(f'{index:>5} {length:>7} {"-":>8} {"-":>10}  not simulated')
            failures.append(f'chain {index} was not simulated')
            continue
        _, _, compared, mismatches, first, found = results[index]
        good = length > 0 and compared > 0 and mismatches == 0
        status = 'ok' if good else f'FAIL from cycle {first}'
        if not good and found > 0:
            status += f', shifts as a chain of {found}'
        print(f'{index:>5} {length:>7} {compared:>8} {mismatches:>10}  {status}')
        if not good:
            failures.append(f'chain {index} pattern does not come out at {args.scan_out}[{index}]')
    if not finished:
        failures.append('the simulation did not finish')
    for failure in failures:
        print(f'FAIL {failure}')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    tracing = commands.add_parser('trace')
    tracing.add_argument('--netlist', required=True)
    tracing.add_argument('--liberty', nargs='+', required=True)
    tracing.add_argument('--macro', nargs='*')
    tracing.add_argument('--chains', type=int, default=8)
    tracing.add_argument('--scan-in', default='scan_in')
    tracing.add_argument('--scan-out', default='scan_out')
    tracing.add_argument('--expected', required=True)

    judging = commands.add_parser('verdict')
    judging.add_argument('--expected', required=True)
    judging.add_argument('--log', required=True)
    judging.add_argument('--scan-out', default='scan_out')

    args = parser.parse_args()
    return trace(args) if args.command == 'trace' else verdict(args)


if __name__ == '__main__':
    sys.exit(main())
