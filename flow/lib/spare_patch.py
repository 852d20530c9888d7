#!/usr/bin/env python3
"""Plans a metal-only patch on spare cells: confirms what each reused net of the routed netlist
carries, takes each patch gate from the nearest free spare kit, and writes the database edits."""
import argparse
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'checks'))

from liberty import read_cells  # noqa: E402
from netlist import Netlist  # noqa: E402
from spare_cells import Design, Library, centre  # noqa: E402

SPARE = re.compile(r'spare_(\d+)_(\w+)$')
MAX_SUPPORT = 16


def read_placement(def_path, lefs):
    # cell centres in um
    library = Library(lefs)
    design = Design(def_path)
    return {name.replace('\\', ''): tuple(value / design.dbu for value in centre(library, component, design.dbu))
            for name, component in design.components.items()}


class Cones:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register_of(self, instance):
        return instance.split('$')[0]

    def support(self, net, seen=None):
        # register outputs that a net depends on, through combinational cells only
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net not in self.driver:
            raise ValueError(f'net {net} has no driving cell')
        name, pin = self.driver[net]
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell.state is not None:
            return {(name, pin)}
        result = set()
        for input_pin in cell.outputs[pin].names():
            result |= self.support(pins[input_pin], seen)
        return result

    def value(self, net, registers, memo):
        if net in memo:
            return memo[net]
        name, pin = self.driver[net]
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell.state is not None:
            stored = registers[self.register_of(name)]
            result = stored if pin == 'Q' else 1 - stored
        else:
            inputs = {input_pin: self.value(pins[input_pin], registers, memo)
                      for input_pin in cell.outputs[pin].names()}
            result = cell.outputs[pin].evaluate(inputs)
        memo[net] = result
        return result


def confirm(cones, net, expected, aliases):
    # the net's cone is evaluated over every value of its registers and compared with the
    # function that the plan gives for it
    support = sorted(cones.support(net))
    registers = sorted({cones.register_of(name) for name, _ in support})
    if len(registers) > MAX_SUPPORT:
        raise ValueError(f'net {net} depends on {len(registers)} registers, more than {MAX_SUPPORT}')
    reverse = {}
    for alias, base in aliases.items():
        for register in registers:
            match = re.fullmatch(re.escape(base) + r'(?:\[(\d+)\])?', register)
            if match:
                reverse[register] = (alias, int(match.group(1) or 0))
    unknown = [register for register in registers if register not in reverse]
    if unknown:
        return False, f'depends on registers outside the plan: {", ".join(unknown)}'
    for values in itertools.product((0, 1), repeat=len(registers)):
        state = dict(zip(registers, values))
        fields = {}
        for register, bit in state.items():
            alias, index = reverse[register]
            fields[alias] = fields.get(alias, 0) | (bit << index)

        def bits(alias, high, low, fields=fields):
            return (fields.get(alias, 0) >> low) & ((1 << (high - low + 1)) - 1)

        want = int(bool(eval(expected, {'bits': bits})))
        have = cones.value(net, state, {})
        if want != have:
            shown = ', '.join(f'{alias}={value:#x}' for alias, value in sorted(fields.items()))
            return False, f'reads {have} where the plan expects {want} at {shown}'
    return True, f'equals the plan over {2 ** len(registers)} states of {len(registers)} register bits'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plan', required=True, help='the patch by function, JSON')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True, help='database edits')
    parser.add_argument('--nets', required=True, help='nets to route, one a line')
    parser.add_argument('--used', required=True, help='spare cells used, one a line')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    netlist = Netlist(args.netlist)
    cells = read_cells(args.liberty, netlist.masters())
    cones = Cones(netlist, cells)
    centres = read_placement(args.def_path, args.lef)
    lines = [f'patch plan from {args.plan} on {args.netlist}', '']
    failed = False

    # reused nets
    lines.append('Reused nets')
    lines.append('')
    for net, entry in plan['nets'].items():
        if net not in cones.driver:
            lines.append(f'FAIL {net}: not driven in the netlist')
            failed = True
            continue
        good, note = confirm(cones, net, entry['is'], plan['registers'])
        failed |= not good
        lines.append(f'{"ok  " if good else "FAIL"} {net} ({entry["carries"]}): {note}')
    lines.append('')

    # free spare kits
    kits = {}
    for name in netlist.instances:
        match = SPARE.match(name)
        if match and match.group(2) != 'tie':
            kits.setdefault(int(match.group(1)), {})[match.group(2)] = name
    used = {}
    touched = []
    edits = []
    lines.append('Patch gates')
    lines.append('')
    for gate in plan['gates']:
        kind = gate['spare']
        places = [centres[cones.driver[net][0]] for net in set(gate['pins'].values())]
        places += [centres[instance] for instance, _ in gate['drives']]
        centre_x = sum(x for x, _ in places) / len(places)
        centre_y = sum(y for _, y in places) / len(places)
        choices = []
        for kit, spares in kits.items():
            spare = spares.get(kind)
            if spare is None or spare in used:
                continue
            x, y = centres[spare]
            choices.append((round(abs(x - centre_x) + abs(y - centre_y), 3), kit, spare))
        if not choices:
            lines.append(f'FAIL {gate["name"]}: no free {kind} spare')
            failed = True
            continue
        distance, kit, spare = min(choices)
        used[spare] = (kit, gate['name'])
        master = netlist.instances[spare][0]
        cell = cells[master]
        output = next(iter(cell.outputs))
        missing = set(cell.inputs) - set(gate['pins'])
        if missing:
            lines.append(f'FAIL {gate["name"]}: {spare} inputs {", ".join(sorted(missing))} left tied')
            failed = True
        net = gate['net']
        lines.append(f'{gate["name"]}: {spare} ({master}) of kit {kit}, {distance:.1f} um from the centre of its '
                     f'drivers and loads, drives {net}')
        for pin, source in gate['pins'].items():
            lines.append(f'  {pin} <- {source}')
        for instance, pin in gate['drives']:
            old = netlist.instances[instance][1][pin]
            lines.append(f'  {net} -> {instance}/{pin}, which leaves {old}')
            touched.append(old)
        tie = netlist.instances[spare][1][cell.inputs[0]]
        touched += [net, tie] + list(gate['pins'].values())
        edits.append(f'# {gate["name"]}')
        edits.append(f'set spare [[block] findInst {{{spare}}}]')
        for pin in cell.inputs:
            edits.append(f'[$spare findITerm {pin}] disconnect')
        for pin, source in gate['pins'].items():
            edits.append(f'[$spare findITerm {pin}] connect [[block] findNet {{{source}}}]')
        edits.append(f'set net [odb::dbNet_create [block] {{{net}}}]')
        edits.append(f'[$spare findITerm {output}] connect $net')
        for instance, pin in gate['drives']:
            edits.append(f'set load [[block] findITerm {{{instance}/{pin}}}]')
            edits.append('$load disconnect')
            edits.append('$load connect $net')
        edits.append('')
    touched = sorted(set(touched))
    lines.append('')

    # spares used and left, by kit
    lines.append('Spare kits used')
    lines.append('')
    for spare, (kit, gate) in sorted(used.items(), key=lambda item: item[1]):
        left = sorted(kind for kind, name in kits[kit].items() if name not in used)
        lines.append(f'kit {kit}: {spare} for {gate}; left {" ".join(left)}')
    free = sum(1 for spares in kits.values() for name in spares.values() if name not in used)
    lines.append(f'spare gates used {len(used)}, left {free} in {len(kits)} kits')
    lines.append('')
    lines.append(f'nets to route {len(touched)}: {" ".join(touched)}')
    lines.append('patch plan: ' + ('FAIL' if failed else 'pass'))

    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if failed:
        return 1
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(edits))
    with open(args.nets, 'w') as handle:
        handle.write('\n'.join(touched) + '\n')
    with open(args.used, 'w') as handle:
        handle.write('\n'.join(sorted(used)) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
