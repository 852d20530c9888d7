#!/usr/bin/env python3
"""Plans a functional ECO: the changed registers' fan-in cones of a new synthesis netlist, carried
into the netlist of a routed database, with the database's own nets reused where they carry the
same logic."""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'checks'))
sys.setrecursionlimit(200000)

from liberty import cell_groups, read_cells  # noqa: E402
from netlist import Netlist  # noqa: E402

LITERAL = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")

# random patterns a net is simulated with, and the fewest ones or zeros of a net that may be
# reused, since a net that is nearly constant under random inputs matches too many others
PATTERNS = 4096
MIN_MINORITY = 64


class ConstantNetlist(Netlist):
    # constant bits keep their value as the names const:0 and const:1
    def _expression(self):
        token = self._peek()
        if token is not None and "'" in token:
            self._take()
            match = LITERAL.fullmatch(token)
            if not match or re.search('[xXzZ?]', match.group(3)):
                raise ValueError(f'{self.path}: literal {token} is not a constant')
            width = int(match.group(1) or 1)
            base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()]
            value = int(match.group(3).replace('_', ''), base)
            return [f'const:{(value >> bit) & 1}' for bit in range(width - 1, -1, -1)]
        return super()._expression()


def read_library(paths):
    # bus pins of the macros join their cells' outputs, without a function
    cells = read_cells(paths)
    for path in paths:
        for name, group in cell_groups(path):
            for bus in group.find('bus'):
                if bus.attributes.get('direction') == 'output':
                    for bus_name in bus.args:
                        cells[name].outputs.setdefault(bus_name, None)
    return cells


def evaluate(expression, values, mask):
    if expression.op == 'name':
        return values[expression.operands[0]]
    if expression.op == 'const':
        return mask if expression.operands[0] == '1' else 0
    results = [evaluate(operand, values, mask) for operand in expression.operands]
    if expression.op == 'not':
        return mask ^ results[0]
    value = results[0]
    for result in results[1:]:
        if expression.op == 'and':
            value &= result
        elif expression.op == 'or':
            value |= result
        else:
            value ^= result
    return value


class Design:
    def __init__(self, path, cells):
        self.netlist = ConstantNetlist(path)
        self.cells = cells
        self.alias = dict(self.netlist.aliases)
        self.inputs = set(self.netlist.port_bits('input'))
        self.driver = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                if pins:
                    raise ValueError(f'{path}: no liberty view of {master}')
                continue
            for pin, net in pins.items():
                if net is not None and pin.split('[')[0] in cell.outputs:
                    self.driver[self.canonical(net)] = (name, pin)
        self.values = {}

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def master(self, inst):
        return self.netlist.instances[inst][0]

    def pin_net(self, inst, pin):
        net = self.netlist.instances[inst][1].get(pin)
        return None if net is None else self.canonical(net)

    def is_logic(self, inst):
        # a gate whose outputs all have a function, and no state
        cell = self.cells[self.master(inst)]
        return bool(cell.outputs) and not (cell.state or cell.latch or cell.clock_gate) and \
            all(function is not None for function in cell.outputs.values())

    def is_register(self, inst):
        cell = self.cells.get(self.master(inst))
        return cell is not None and cell.state is not None and 'D' in cell.inputs

    def value(self, net):
        # the net's values under the shared random patterns; registers, macros, clock gates and
        # ports are the leaves, named alike in both designs
        if net in self.values:
            return self.values[net]
        if net.startswith('const:'):
            result = MASK if net == 'const:1' else 0
        elif net in self.inputs:
            result = leaf(('port', net))
        elif net not in self.driver:
            raise ValueError(f'{self.netlist.path}: net {net} has no driver')
        else:
            inst, pin = self.driver[net]
            if self.is_logic(inst):
                cell = self.cells[self.master(inst)]
                inputs = {name: self.value(self.pin_net(inst, name)) for name in cell.inputs
                          if self.pin_net(inst, name) is not None}
                result = evaluate(cell.outputs[pin], inputs, MASK)
            else:
                result = leaf(('state', inst, pin))
        self.values[net] = result
        return result


MASK = (1 << PATTERNS) - 1


def leaf(key):
    return random.Random(repr(key)).getrandbits(PATTERNS)


def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_.:/\-]+', text):
        return text
    if '{' in text or '}' in text or text.endswith('\\'):
        raise ValueError(f'name {text} cannot be braced')
    return '{' + text + '}'


def verilog_name(text):
    return text if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', text) else '\\' + text + ' '


def read_list(path, kinds):
    found = {kind: [] for kind in kinds}
    if path is None:
        return found
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith('#'):
                continue
            if words[0] not in found:
                raise ValueError(f'{path}: unknown entry {words[0]}')
            found[words[0]].append(words[1].strip())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='synthesis netlist of the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist of the routed database')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--scan-map', nargs='+', required=True, help='FLOP=SCANFLOP pairs, drive without flavour')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--failed', help='registers that a proof of an earlier plan found different')
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--plan', required=True, help='Tcl lists for the layout stage')
    parser.add_argument('--netlist', required=True, help='the routed netlist with the plan applied')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_library(args.liberty)
    new = Design(args.new, cells)
    layout = Design(args.layout, cells)
    scan_map = dict(pair.split('=') for pair in args.scan_map)
    failed = set(read_list(args.failed, ['changed'])['changed'])

    # registers by their next state under the random patterns
    new_registers = [inst for inst in new.netlist.instances if new.is_register(inst)]
    layout_registers = {inst for inst in layout.netlist.instances if layout.is_register(inst)}
    added = [inst for inst in new_registers if inst not in layout_registers]
    removed = sorted(layout_registers - set(new_registers))
    if removed:
        print(f'registers that the change removes are not carried, such as {removed[:3]}')
        return 1
    changed = []
    for inst in new_registers:
        if inst in layout_registers and (inst in failed or
                                         new.value(new.pin_net(inst, 'D')) != layout.value(layout.pin_net(inst, 'D'))):
            changed.append(inst)
    if not changed and not added:
        print('no register changes')
        return 1

    # nets of the routed design by their values; a gate is preferred to a buffer
    reusable = {}
    for net, (inst, pin) in sorted(layout.driver.items(), key=lambda item: item[1]):
        if not layout.is_logic(inst) and not layout.is_register(inst):
            continue
        value = layout.value(net)
        ones = bin(value).count('1')
        if min(ones, PATTERNS - ones) < MIN_MINORITY:
            continue
        current = reusable.get(value)
        if current is None or (cells[layout.master(current[0])].is_buffer() and
                               not cells[layout.master(inst)].is_buffer()):
            reusable[value] = (inst, pin)

    new_cells = {}
    connections = []
    reads = {'nets of the routed design': set(), 'ports': set(), 'constants': 0}

    def cell_name(inst, reuse=True):
        if inst in new_cells:
            return new_cells[inst][0]
        master = new.master(inst)
        if inst in added:
            base, flavour = re.match(r'^(.+?)(_ASAP7_75t_[A-Z]+)$', master).groups()
            if base not in scan_map:
                raise ValueError(f'{inst}: {master} has no scan twin')
            new_cells[inst] = (inst, scan_map[base] + flavour, ['QN'])
            return inst
        cell = cells[master]
        name = f'{args.prefix}_cell_{len(new_cells)}'
        new_cells[inst] = (name, master, sorted(cell.outputs))
        for pin in sorted(cell.inputs):
            connections.append((name, pin, resolve(new.pin_net(inst, pin), inst, reuse)))
        return name

    def resolve(net, reader, reuse=True):
        # the driver in the routed design of a net of the new one, or the new cell that must drive it
        if net is None:
            raise ValueError(f'an input of {reader} is not connected')
        if net.startswith('const:'):
            reads['constants'] += 1
            return ('const', net[6:])
        if net in new.inputs:
            reads['ports'].add(net)
            return ('port', net)
        inst, pin = new.driver[net]
        if inst in added:
            return ('new', cell_name(inst, reuse), pin)
        if not new.is_logic(inst):
            if inst not in layout.netlist.instances:
                raise ValueError(f'{inst} drives the change but is not in the routed design')
            reads['nets of the routed design'].add((inst, pin))
            return ('driver', inst, pin)
        # a buffer of the new netlist is carried with its loads, so that a reused net
        # gains one load for the whole tree behind it
        if reuse and not cells[new.master(inst)].is_buffer():
            found = reusable.get(new.value(net))
            if found is not None:
                reads['nets of the routed design'].add(found)
                return ('driver', *found)
        return ('new', cell_name(inst, reuse), pin)

    # a register that a proof found different takes its whole cone from the new netlist, and
    # goes first, so that no cell of that cone reuses a net
    register_inputs = []
    for register in sorted(changed + added, key=lambda name: name not in failed):
        reuse = register not in failed
        target = cell_name(register, reuse) if register in added else register
        register_inputs.append((target, 'D', resolve(new.pin_net(register, 'D'), register, reuse)))

    # the clock of each added register is that of the routed registers that share its clock net in
    # the new netlist, those of its own module first
    by_clock = {}
    for inst in new_registers:
        if inst in layout_registers:
            by_clock.setdefault(new.pin_net(inst, 'CLK'), []).append(inst)
    clock_peers = {}
    for register in added:
        peers = by_clock.get(new.pin_net(register, 'CLK'), [])
        if not peers:
            raise ValueError(f'{register}: no register of the routed design shares its clock')
        module = register.rsplit('.', 1)[0]
        clock_peers[register] = [peer for peer in peers if peer.rsplit('.', 1)[0] == module] or peers

    write_plan(args.plan, args.new, new_cells, connections + register_inputs, changed, clock_peers)
    write_netlist(args.netlist, layout, cells, new_cells, connections + register_inputs, args.scan_enable, clock_peers)

    gates = [inst for inst in new_cells if inst not in added]
    kinds = {}
    for inst in gates:
        kind = re.sub(r'x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$', '', new.master(inst))
        kinds[kind] = kinds.get(kind, 0) + 1
    lines = [
        f'registers changed {len(changed)}, added {len(added)}, of which {len(failed)} after a failed proof',
        f'cells of the carried cones {len(gates)}, and {len(added)} scan flops',
        f'nets of the routed design read {len(reads["nets of the routed design"])}, ports {len(reads["ports"])}, '
        f'constant pins {reads["constants"]}',
        'carried cells by function: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())),
        '', 'changed registers:', *sorted(changed), '', 'added registers:', *added,
    ]
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:4]))
    return 0


def write_plan(path, source, new_cells, connections, changed, clock_peers):
    with open(path, 'w') as handle:
        handle.write(f'# written by flow/lib/eco_cones.py from {os.path.basename(source)}, do not edit\n')
        handle.write('set eco_cells {\n')
        for inst, (name, master, outputs) in new_cells.items():
            handle.write(f'  {{{tcl_word(name)} {master} {{{" ".join(outputs)}}} {int(inst == name)}}}\n')
        handle.write('}\nset eco_connections {\n')
        for name, pin, source_ref in connections:
            handle.write(f'  {{{tcl_word(name)} {pin} {{{" ".join(tcl_word(item) for item in source_ref)}}}}}\n')
        handle.write('}\nset eco_changed_registers {\n')
        for register in changed:
            handle.write(f'  {tcl_word(register)}\n')
        handle.write('}\nset eco_clock_peers {\n')
        for register, peers in clock_peers.items():
            handle.write(f'  {tcl_word(register)} {{{" ".join(tcl_word(peer) for peer in peers)}}}\n')
        handle.write('}\n')


def write_netlist(path, layout, cells, new_cells, connections, scan_enable, clock_peers):
    # the routed netlist with the plan applied, for a proof ahead of the layout stage; new scan
    # flops are clocked like a peer and shift nothing
    instances = {name: (master, dict(pins)) for name, (master, pins) in layout.netlist.instances.items()}
    nets = set()
    for name, master, outputs in new_cells.values():
        pins = {pin: f'{name}_{pin}' for pin in outputs}
        instances[name] = (master, pins)
    for name, master, outputs in new_cells.values():
        for pin in outputs:
            nets.add(f'{name}_{pin}')
    for name, pin, source in connections:
        kind = source[0]
        if kind == 'const':
            net = f"1'b{source[1]}"
        elif kind == 'port':
            net = source[1]
        elif kind == 'new':
            net = f'{source[1]}_{source[2]}'
        else:
            net = instances[source[1]][1].get(source[2])
            if net is None:
                net = f'{source[1]}_{source[2]}'
                instances[source[1]][1][source[2]] = net
                nets.add(net)
        instances[name][1][pin] = net
    for register, peers in clock_peers.items():
        pins = instances[register][1]
        pins['CLK'] = layout.netlist.instances[peers[0]][1]['CLK']
        pins['SE'] = scan_enable
        pins['SI'] = "1'b0"
    with open(path, 'w') as handle:
        handle.write(f'module {layout.netlist.name} (')
        handle.write(', '.join(verilog_name(port) for port in layout.netlist.ports) + ');\n')
        for port, (direction, width) in layout.netlist.ports.items():
            bits = f' [{width[0]}:{width[1]}]' if width else ''
            handle.write(f'  {direction}{bits} {verilog_name(port)};\n')
        declared = set(layout.netlist.ports)
        wires = set()
        for master, pins in instances.values():
            for net in pins.values():
                if net is not None and not net.startswith(('const:', "1'b")):
                    wires.add(net)
        for net in sorted(wires):
            base = net.split('[')[0]
            if base not in declared and net not in declared:
                handle.write(f'  wire {verilog_name(net)};\n')
        for target, source in layout.netlist.aliases:
            handle.write(f'  assign {verilog_name(target)} = {constant_or_name(source)};\n')
        for name, (master, pins) in instances.items():
            if master not in cells and not pins:
                continue
            handle.write(f'  {master} {verilog_name(name)} ({pin_list(pins)});\n')
        handle.write('endmodule\n')


def pin_list(pins):
    # bits of a bus pin go back into one concatenation, most significant first
    buses = {}
    items = []
    for pin, net in pins.items():
        match = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
        if match:
            if match.group(1) not in buses:
                buses[match.group(1)] = {}
                items.append((match.group(1), None))
            buses[match.group(1)][int(match.group(2))] = net
        elif net is not None:
            items.append((pin, net))
    text = []
    for pin, net in items:
        if pin in buses:
            bits = buses[pin]
            if sorted(bits) != list(range(len(bits))):
                raise ValueError(f'bus pin {pin} has gaps')
            text.append(f'.{pin}({{{", ".join(constant_or_name(bits[index]) for index in range(len(bits) - 1, -1, -1))}}})')
        else:
            text.append(f'.{pin}({constant_or_name(net)})')
    return ', '.join(text)


def constant_or_name(net):
    if net.startswith('const:'):
        return f"1'b{net[6:]}"
    if net.startswith("1'b"):
        return net
    return bit_name(net)


def bit_name(net):
    match = re.fullmatch(r'([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]', net)
    if match:
        return net
    return verilog_name(net)


if __name__ == '__main__':
    sys.exit(main())
