#!/usr/bin/env python3
"""Power, cell count and area of a layout by cell purpose, unit and PE.

Reads the sign-off command's per-instance power (power/instances.tsv), the
final netlist and the cells' LEF sizes. Purposes come from the instance and
cell names that the flow gives: clock tree buffers (clkbuf_*, and the SRAMs'
sram_clock_buffer_*), clock gates (ICG*), flops (SDFH*, DFF*), hold buffers
(hold*, eco_hold_*), repair buffers (rebuffer*, split*, wire*, max_cap*,
load_slew*, max_length*, input*, output*), logic that repair rebuilt (remap*),
spares (spare_*), macros (fakeram*) and physical cells (taps, fill, decaps).
A hold buffer belongs to the shift mode when every pin at the end of its
buffer chain is a scan input (SI), to the functional mode when none is.
Other logic goes to the unit of the nearest register or macro that it feeds.
"""
import argparse
import collections
import csv
import re
import sys

from check_floorplan import read_lefs
from netlist import Netlist

OUTPUT_PINS = re.compile(r'^(Y|Q|QN|GCLK|CON|SN|rd_out(\[\d+\])?)$')
PE_PATTERN = re.compile(r'u_pe_array\.gen_pe\[(\d+)\]\.')
REPAIR = ('rebuffer', 'split', 'wire', 'max_cap', 'load_slew', 'max_length', 'input', 'output')
PHYSICAL = ('FILLER', 'DECAP', 'TAPCELL', 'TAP_', 'PHY_EDGE')


def purpose_of(name, cell):
    if cell.startswith('fakeram'):
        return 'macro'
    if cell.startswith(PHYSICAL) or name.startswith(PHYSICAL):
        return 'physical'
    if name.startswith('spare_'):
        return 'spare'
    if cell.startswith('ICG'):
        return 'clock gate'
    if cell.startswith(('SDFH', 'DFF')):
        return 'flop'
    if name.startswith(('clkbuf_', 'sram_clock_buffer_', 'clkload')):
        return 'clock tree buffer'
    if name.startswith(('hold', 'eco_hold_')):
        return 'hold buffer'
    if name.startswith(REPAIR):
        return 'repair buffer'
    if name.startswith('remap'):
        return 'rebuilt logic'
    return 'logic'


def unit_of(name):
    match = PE_PATTERN.search(name)
    if match:
        return f'PE {int(match.group(1))}'
    if '.' in name:
        return name.split('.')[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True, help="the sign-off command's power/instances.tsv")
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef-dir', required=True, help="the folder of the cells' and macros' LEF files")
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    sizes = {name: width * height for name, (width, height, _) in read_lefs(args.lef_dir)[0].items()}
    netlist = Netlist(args.netlist)
    power = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            power[row['instance']] = (row['cell'], float(row['internal_w']), float(row['switching_w']),
                                      float(row['leakage_w']))
    missing = [name for name in netlist.instances if name not in power]
    if missing:
        print(f'FAIL {len(missing)} netlist instances have no power, first {missing[0]}')
        return 1
    unsized = sorted({cell for cell, *_ in power.values() if cell not in sizes})
    if unsized:
        print(f'FAIL no LEF size for {", ".join(unsized[:5])}')
        return 1

    # nets: driver and sinks
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if OUTPUT_PINS.match(pin):
                drivers[net] = name
            else:
                sinks[net].append((name, pin))

    purposes = {name: purpose_of(name, cell) for name, (cell, *_) in power.items()}

    # hold buffers by the mode whose check needed them
    def chain_ends(name, seen):
        ends = []
        for pin, net in netlist.instances[name][1].items():
            if not OUTPUT_PINS.match(pin) or net is None:
                continue
            for sink, sink_pin in sinks.get(net, []):
                if purposes.get(sink) == 'hold buffer' and sink not in seen:
                    seen.add(sink)
                    ends += chain_ends(sink, seen)
                else:
                    ends.append(sink_pin)
        return ends

    hold_mode = {}
    for name, purpose in purposes.items():
        if purpose == 'hold buffer' and name in netlist.instances:
            ends = chain_ends(name, {name})
            scan = sum(1 for pin in ends if pin == 'SI')
            hold_mode[name] = 'shift' if ends and scan == len(ends) else 'functional' if scan == 0 else 'both'

    # logic by the nearest register or macro that it feeds, walking back from their inputs
    owner = {}
    frontier = collections.deque()
    for name, (master, pins) in netlist.instances.items():
        unit = unit_of(name)
        if purposes.get(name) in ('flop', 'macro', 'clock gate') and unit:
            for pin, net in pins.items():
                if not OUTPUT_PINS.match(pin) and pin not in ('CLK', 'clk', 'SI', 'SE') and net in drivers:
                    frontier.append((drivers[net], unit))
    while frontier:
        name, unit = frontier.popleft()
        if name in owner or purposes.get(name) in ('flop', 'macro', 'clock gate', 'clock tree buffer'):
            continue
        owner[name] = unit
        for pin, net in netlist.instances[name][1].items():
            if not OUTPUT_PINS.match(pin) and net in drivers:
                frontier.append((drivers[net], unit))

    def add(table, key, name):
        cell, internal, switching, leakage = power[name]
        row = table[key]
        row[0] += 1
        row[1] += sizes[cell]
        row[2] += internal * 1e3
        row[3] += switching * 1e3
        row[4] += leakage * 1e3

    new_table = lambda: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_purpose, by_unit, by_pe, by_vt, by_drive = new_table(), new_table(), new_table(), new_table(), new_table()
    for name, purpose in purposes.items():
        if purpose == 'physical':
            continue
        key = purpose
        if purpose == 'hold buffer':
            key = f'hold buffer, {hold_mode.get(name, "unconnected")}'
        add(by_purpose, key, name)
        if purpose == 'macro':
            continue
        cell = power[name][0]
        vt = 'SLVT' if cell.endswith('_SL') else 'RVT' if cell.endswith('_R') else 'LVT' if cell.endswith('_L') else '?'
        add(by_vt, vt, name)
        drive = re.search(r'x(\d+p?\d*|p\d+)[a-z]*_ASAP7', cell)
        add(by_drive, f'x{drive.group(1)}' if drive else 'other', name)
        if purpose in ('logic', 'flop', 'clock gate', 'rebuilt logic'):
            unit = unit_of(name) if purpose in ('flop', 'clock gate') else owner.get(name)
            unit = unit or 'unattributed'
            add(by_unit, 'u_pe_array' if unit.startswith('PE ') else unit, name)
            if unit.startswith('PE '):
                add(by_pe, unit, name)

    def table(title, rows, order=None):
        lines = [title, '', f'{"":28s} {"cells":>7s} {"area_um2":>9s} {"internal_mw":>11s} {"switching_mw":>12s} '
                 f'{"leakage_mw":>10s} {"total_mw":>9s}']
        keys = order or sorted(rows, key=lambda key: -(rows[key][2] + rows[key][3] + rows[key][4]))
        total = [0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            row = rows[key]
            total = [a + b for a, b in zip(total, row)]
            lines.append(f'{key:28s} {row[0]:7d} {row[1]:9.1f} {row[2]:11.3f} {row[3]:12.3f} {row[4]:10.4f} '
                         f'{row[2] + row[3] + row[4]:9.3f}')
        lines.append(f'{"sum":28s} {total[0]:7d} {total[1]:9.1f} {total[2]:11.3f} {total[3]:12.3f} {total[4]:10.4f} '
                     f'{total[2] + total[3] + total[4]:9.3f}')
        return lines + ['']

    out = [f'power by cell purpose, unit and PE: {args.title}',
           'written by checks/power_purpose.py from the sign-off command\'s per-instance power at its power corner',
           '(power/instances.tsv) and the final netlist; macros without the specification\'s allowance', '']
    out += table('by purpose', by_purpose)
    out += table('logic, flops and clock gates by unit (gates by the nearest register or macro they feed)', by_unit)
    out += table('per PE', by_pe, sorted(by_pe, key=lambda key: int(key.split()[1])))
    out += table('cells other than macros by threshold voltage', by_vt)
    out += table('cells other than macros by drive strength', by_drive)
    print('\n'.join(out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
