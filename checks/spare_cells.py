#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE_PREFIX = 'spare_'
TIES = ('TIELO', 'TIEHI')
PHYSICAL = ('FILLER', 'DECAP', 'TAPCELL')
MACROS = ('fakeram', 'fakeregfile')
SEQUENTIAL = ('SDF', 'DFF', 'DHL', 'DLL', 'ASYNC_DFF')
BUFFERS = ('BUF', 'INV', 'CKINV', 'HB')
SUFFIX = re.compile(r'_ASAP7_75t_[A-Z]+$')
DRIVE = re.compile(r'x[0-9p]+[a-z]*$')

# pin directions when no LEF is given, and the inputs an open pin is looked for on
OUTPUT_PINS = {'Y', 'Q', 'QN', 'H', 'L', 'GCLK', 'CON', 'SN'}
SUPPLY_PINS = {'VDD', 'VSS'}
INPUT_PINS = {
    'INV': ('A',), 'BUF': ('A',), 'NAND2': ('A', 'B'), 'NOR2': ('A', 'B'), 'AND2': ('A', 'B'),
    'OR2': ('A', 'B'), 'AOI21': ('A1', 'A2', 'B'), 'OAI21': ('A1', 'A2', 'B'), 'AO22': ('A1', 'A2', 'B1', 'B2'),
    'SDFH': ('CLK', 'D', 'SE', 'SI'),
}

PE_NAME = re.compile(r'^u_pe_array\.gen_pe\\?\[(\d+)\\?\]\.')
UNIT_PREFIXES = (
    ('u_axil_regfile.', 'register file'),
    ('u_stream_loader.', 'loader'),
    ('u_strip_sequencer.', 'sequencer'),
    ('u_score_accumulator.', 'accumulator'),
    ('u_param_unit.', 'param unit'),
)
REQUIRED_UNITS = ('register file', 'loader', 'sequencer', 'accumulator')

PLACEMENT = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
COMPONENT = re.compile(r'^-\s+(\S+)\s+(\S+)(.*);$', re.S)
HALO = re.compile(r'\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)')


class DefError(Exception):
    pass


def read_used(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if len(words) > 1:
                raise DefError(f'{path} line {number}: one spare instance name a line, found "{line.strip()}"')
            names.append(words[0])
    return names


def kit_of(name):
    kit, _, kind = name[len(SPARE_PREFIX):].partition('_')
    return kit, kind


def kit_order(kit):
    return (0, int(kit), '') if kit.isdigit() else (1, 0, kit)


def family(master):
    return DRIVE.sub('', SUFFIX.sub('', master))


def unit_of(name):
    match = PE_NAME.match(name)
    if match:
        return f'PE {int(match.group(1))}'
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    head = name.split('.', 1)[0]
    return head if head != name and head.startswith('u_') else 'top'


def unit_order(unit):
    if unit.startswith('PE '):
        return (0, int(unit[3:]), '')
    named = [label for _, label in UNIT_PREFIXES]
    if unit in named:
        return (1, named.index(unit), '')
    return (3, 0, '') if unit == 'top' else (2, 0, unit)


class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == 'MACRO' and len(words) > 1:
                    macro, pin = words[1], None
                elif macro is None:
                    continue
                elif key == 'CLASS' and pin is None:
                    self.classes[macro] = ' '.join(words[1:]).rstrip(' ;')
                elif key == 'SIZE' and len(words) >= 4:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif key == 'PIN' and len(words) > 1:
                    pin = words[1]
                elif key == 'DIRECTION' and pin:
                    self.directions[macro][pin] = words[1]
                elif key == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins:
            return pins.get(pin)
        if pin in SUPPLY_PINS:
            return 'INOUT'
        return 'OUTPUT' if pin in OUTPUT_PINS else 'INPUT'

    def inputs(self, master):
        pins = self.directions.get(master)
        if pins:
            return sorted(pin for pin, direction in pins.items() if direction == 'INPUT')
        return list(INPUT_PINS.get(family(master), ()))

    def kind(self, master):
        cell_class = self.classes.get(master, '')
        if cell_class.startswith(('BLOCK', 'PAD', 'RING')) or master.startswith(MACROS):
            return 'macro'
        if family(master).startswith(PHYSICAL) or cell_class.startswith(('CORE SPACER', 'CORE WELLTAP', 'ENDCAP')):
            return 'physical'
        return 'logic'


class Component:
    __slots__ = ('name', 'master', 'x', 'y', 'orientation', 'placed', 'halo')

    def __init__(self, name, master, x, y, orientation, placed, halo):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation
        self.placed = placed
        self.halo = halo


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.read()

    def read(self):
        section = None
        declared = {}
        statement = []
        first = 0
        header = []
        depth = 0
        net_name = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    key = words[0]
                    if key == 'UNITS' and len(words) >= 4:
                        self.dbu = int(words[3])
                    elif key == 'DIEAREA':
                        numbers = [int(word) for word in words if word.lstrip('-').isdigit()]
                        if len(numbers) >= 4:
                            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif key == 'ROW' and len(words) >= 12 and words[6] == 'DO':
                        self.rows.append((int(words[4]), int(words[3]), int(words[7]), int(words[11]), words[5]))
                    elif key in ('COMPONENTS', 'NETS') and len(words) >= 2:
                        section = key
                        declared[key] = int(words[1])
                    continue

                if line.lstrip().startswith('END ' + section):
                    if statement or header:
                        raise DefError(f'line {number}: {section} statement before it is not closed')
                    section = None
                    continue

                if section == 'COMPONENTS':
                    text = line.strip()
                    if not text:
                        continue
                    if not statement:
                        first = number
                    statement.append(text)
                    if text.endswith(';'):
                        self.add_component(' '.join(statement), first)
                        statement = []
                    continue

                text = line.lstrip()
                if text.startswith('- '):
                    if header:
                        raise DefError(f'line {number}: net {net_name} has no end to its connections')
                    net_name = text.split(None, 2)[1]
                    if net_name in self.nets:
                        raise DefError(f'line {number}: net {net_name} is listed twice')
                    header = [text]
                elif header:
                    header.append(text)
                else:
                    continue
                depth = pins_depth(text, depth)
                if depth is None:
                    self.nets[net_name] = connections(' '.join(header), number)
                    header = []
                    depth = 0

        if self.dbu is None:
            raise DefError('no UNITS DISTANCE MICRONS statement')
        if 'COMPONENTS' not in declared:
            raise DefError('no COMPONENTS section')
        if 'NETS' not in declared:
            raise DefError('no NETS section')
        if section is not None:
            raise DefError(f'the {section} section has no END')
        if len(self.components) != declared['COMPONENTS']:
            raise DefError(f'declares {declared["COMPONENTS"]} components and lists {len(self.components)}')
        if len(self.nets) != declared['NETS']:
            raise DefError(f'declares {declared["NETS"]} nets and lists {len(self.nets)}')

    def add_component(self, text, number):
        match = COMPONENT.match(text)
        if not match:
            raise DefError(f'line {number}: cannot read component "{text[:80]}"')
        name, master, options = match.groups()
        if name in self.components:
            raise DefError(f'line {number}: component {name} is listed twice')
        placement = PLACEMENT.search(options)
        if placement:
            x, y, orientation, placed = int(placement.group(2)), int(placement.group(3)), placement.group(4), True
        elif re.search(r'\b(PLACED|FIXED|COVER)\b', options):
            raise DefError(f'line {number}: cannot read the placement of component {name}')
        else:
            x = y = 0
            orientation, placed = 'N', False
        halo = None
        if 'HALO' in options:
            found = HALO.search(options)
            halo = tuple(int(value) for value in found.groups()) if found else None
        self.components[name] = Component(name, master, x, y, orientation, placed, halo)


def pins_depth(text, depth):
    # a pin may carry + SYNTHESIZED inside its parentheses, so only a + outside them ends the pins
    for word in text.split():
        if word == '(':
            depth += 1
        elif word == ')':
            depth -= 1
        elif (word == '+' and depth == 0) or word.endswith(';'):
            return None
    return depth


def connections(text, number):
    words = text.split()
    pins = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == '(':
            if index + 2 >= len(words):
                raise DefError(f'line {number}: cannot read the connections of net {words[1]}')
            pins.append((words[index + 1], words[index + 2]))
            index += 3
            while index < len(words) and words[index] != ')':
                index += 1
            index += 1
        elif word == '+' or word.endswith(';'):
            break
        else:
            index += 1
    return [pin for pin in pins if pin[0] != '*']


class Grid:
    def __init__(self, points, step):
        self.step = step
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // step), int(point[1] // step))].append(point)
        if self.buckets:
            columns = [key[0] for key in self.buckets]
            rows = [key[1] for key in self.buckets]
            self.bounds = (min(columns), min(rows), max(columns), max(rows))

    def nearest(self, x, y):
        if not self.buckets:
            return None, None
        column, row = int(x // self.step), int(y // self.step)
        low_column, low_row, high_column, high_row = self.bounds
        reach = max(column - low_column, high_column - column, row - low_row, high_row - row)
        best, found = None, None
        for ring in range(reach + 1):
            for key in ring_keys(column, row, ring):
                for point in self.buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if best is None or distance < best:
                        best, found = distance, point
            # everything beyond this ring is at least ring steps away
            if best is not None and best <= ring * self.step:
                break
        return best, found


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = []
    for offset in range(-ring, ring + 1):
        keys.append((column + offset, row - ring))
        keys.append((column + offset, row + ring))
    for offset in range(-ring + 1, ring):
        keys.append((column - ring, row + offset))
        keys.append((column + ring, row + offset))
    return keys


def centre(library, component, dbu):
    size = library.sizes.get(component.master)
    if not size:
        return component.x, component.y
    width, height = size
    if component.orientation in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return component.x + width * dbu / 2, component.y + height * dbu / 2


def table(headers, rows, right):
    cells = [list(headers)] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        parts = []
        for column, value in enumerate(row):
            parts.append(value.rjust(widths[column]) if column in right else value.ljust(widths[column]))
        return '  '.join(parts).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def um(value, dbu):
    return '-' if value is None else f'{value / dbu:.1f}'


class Check:
    def __init__(self, design, library, args, used=None):
        self.design = design
        self.library = library
        self.args = args
        self.used = used
        self.used_cells = []
        self.lines = []
        self.failures = []
        self.spares = []
        self.share = None
        self.worst = None
        self.pins_of = None

    def say(self, text=''):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append('FAIL ' + text)

    def run(self):
        design, library = self.design, self.library
        self.say(f'spare cells of {design.path}')
        if library.sizes:
            self.say('positions are cell centres from the LEF, distances are Manhattan in um')
        else:
            self.say('no LEF given: positions are cell origins and pin directions follow the pin names')
        self.say()

        self.classify()
        if not self.spares:
            if self.used is None:
                self.fail(f'no spare cells: no placed logic cell is named {SPARE_PREFIX}*')
            else:
                self.usage()
                self.fail(f'no free spare cells: every placed logic cell named {SPARE_PREFIX}* is used')
            return
        self.count()
        if self.used is not None:
            self.usage()
        self.isolation()
        self.spread()

    def classify(self):
        self.physical = Counter()
        self.logic = []
        self.spares = []
        self.ties = []
        self.functional = []
        self.unplaced = []
        for component in self.design.components.values():
            kind = self.library.kind(component.master)
            if kind != 'logic':
                self.physical[kind if kind == 'macro' else family(component.master)] += 1
                continue
            if not component.placed:
                self.unplaced.append(component)
                continue
            self.logic.append(component)
            if not component.name.startswith(SPARE_PREFIX):
                self.functional.append(component)
            elif family(component.master).startswith(TIES):
                self.ties.append(component)
            else:
                self.spares.append(component)

        # a used spare is functional logic now, so it leaves the spare set that isolation and spread look at
        if self.used is not None:
            listed = set(self.used)
            self.used_cells = [component for component in self.spares if component.name in listed]
            self.spares = [component for component in self.spares if component.name not in listed]
        self.spare_names = {component.name for component in self.spares}
        self.tie_names = {component.name for component in self.ties}
        for component in self.unplaced:
            if component.name.startswith(SPARE_PREFIX) and component.name not in (self.used or ()):
                self.spare_names.add(component.name)
        if self.unplaced:
            examples = ', '.join(component.name for component in self.unplaced[:3])
            self.fail(f'{len(self.unplaced)} logic cells are not placed ({examples})')

    def count(self):
        logic = len(self.logic)
        share = 100.0 * len(self.spares) / logic if logic else 0.0
        self.share = share
        self.say('Count')
        self.say()
        if self.used is None:
            rows = [
                ('placed logic cells', logic, 'spare cells and spare ties included'),
                ('functional cells', len(self.functional), ''),
                ('spare cells', len(self.spares), f'{share:.2f}% of the placed logic cells'),
                ('spare ties', len(self.ties), f'{100.0 * len(self.ties) / logic:.2f}%'),
            ]
        else:
            rows = [
                ('placed logic cells', logic, 'spare cells and spare ties included'),
                ('functional cells', len(self.functional), 'used spares not included'),
                ('used spare cells', len(self.used_cells), f'named in {self.args.used}'),
                ('free spare cells', len(self.spares), f'{share:.2f}% of the placed logic cells'),
                ('spare ties', len(self.ties), f'{100.0 * len(self.ties) / logic:.2f}%'),
            ]
        rows += [(f'not counted: {kind}', number, '') for kind, number in sorted(self.physical.items())]
        self.lines += table(('cells', 'count', 'note'), rows, {1})
        self.say()

        mix = Counter(family(component.master) for component in self.spares)
        rows = [(name, number, f'{100.0 * number / len(self.spares):.1f}%') for name, number in
                sorted(mix.items(), key=lambda item: (-item[1], item[0]))]
        rows.append(('total', len(self.spares), '100.0%'))
        self.say('Mix of the ' + ('free ' if self.used is not None else '') + 'spare cells by master family')
        self.say()
        self.lines += table(('family', 'cells', 'share'), rows, {1, 2})
        self.say()

        low, high = self.args.min_share, self.args.max_share
        free = ' (free spares only)' if self.used is not None else ''
        if share < low:
            self.fail(f'spare cells are {share:.2f}% of the placed logic cells, below {low:.2f}%{free}')
        if share > high:
            self.fail(f'spare cells are {share:.2f}% of the placed logic cells, above {high:.2f}%{free}')

    def connected_pins(self):
        if self.pins_of is not None:
            return self.pins_of
        design, components = self.design, self.design.components
        pins_of = defaultdict(list)
        unknown = []
        for net, pins in design.nets.items():
            for name, pin in pins:
                if name == 'PIN':
                    continue
                if name not in components:
                    unknown.append((net, name))
                    continue
                pins_of[name].append((pin, net))
        if unknown:
            net, name = unknown[0]
            self.fail(f'{len(unknown)} net pins name a missing component (net {net}, {name})')
        self.pins_of = pins_of
        return pins_of

    def usage(self):
        design, library, components = self.design, self.library, self.design.components
        pins_of = self.connected_pins()
        free_names = self.spare_names | self.tie_names
        spare_cells = {component.name: component for component in self.spares + self.used_cells}

        seen = set()
        for name in self.used:
            if name in seen:
                self.fail(f'used spare {name} is listed twice in {self.args.used}')
                continue
            seen.add(name)
            if name not in components:
                self.fail(f'used spare {name} is not in the DEF')
            elif name in self.tie_names:
                self.fail(f'used spare {name} is a spare tie, not a spare cell')
            elif not name.startswith(SPARE_PREFIX) or library.kind(components[name].master) != 'logic':
                self.fail(f'used spare {name} is not a spare cell')
            elif not components[name].placed:
                self.fail(f'used spare {name} is not placed')

        tie_nets = set()
        for tie in self.ties:
            for pin, net in pins_of.get(tie.name, ()):
                if library.direction(tie.master, pin) == 'OUTPUT':
                    tie_nets.add(net)

        rows = []
        for component in sorted(self.used_cells, key=lambda item: (kit_order(kit_of(item.name)[0]), item.name)):
            connected = dict(pins_of.get(component.name, ()))
            inputs = library.inputs(component.master)
            open_inputs = [pin for pin in inputs if pin not in connected]
            tied = [f'{pin} on {connected[pin]}' for pin in inputs if connected.get(pin) in tie_nets]
            outputs = [pin for pin in connected if library.direction(component.master, pin) == 'OUTPUT']
            loads = 0
            for pin in outputs:
                net = connected[pin]
                for name, other in design.nets[net]:
                    if name == 'PIN' or (name in components and name not in free_names and
                                         library.direction(components[name].master, other) == 'INPUT'):
                        loads += 1
            problems = []
            if open_inputs:
                problems.append(f'{len(open_inputs)} x input open ({", ".join(open_inputs)})')
            if tied:
                problems.append(f'{len(tied)} x input still on a tie net ({", ".join(tied)})')
            if not outputs:
                problems.append('output open')
            elif not loads:
                nets = ', '.join(f'{pin} on {connected[pin]}' for pin in outputs)
                problems.append(f'output drives no load pin ({nets})')
            for problem in problems:
                self.fail(f'used spare {component.name}: {problem}')
            output_nets = ' '.join(connected[pin] for pin in outputs) or '-'
            rows.append((component.name, family(component.master), f'{len(inputs) - len(open_inputs)}/{len(inputs)}',
                         len(tied), output_nets, loads, 'FAIL' if problems else 'ok'))

        kits = defaultdict(lambda: ([], []))
        for name in spare_cells:
            kit, kind = kit_of(name)
            kits[kit][0 if name in seen else 1].append(kind)
        touched = sorted((kit for kit, (used, _) in kits.items() if used), key=kit_order)
        others = [kit for kit in kits if kit not in touched]
        kit_rows = [(kit, ' '.join(sorted(kits[kit][0])), ' '.join(sorted(kits[kit][1]))) for kit in touched]
        if others:
            left = sum(len(kits[kit][1]) for kit in others)
            kit_rows.append((f'{len(others)} other kits', '-', f'{left} spare cells'))
        kit_rows.append(('total', len(self.used_cells), len(self.spares)))

        self.say('Spares used and left')
        self.say()
        self.say(f'The spares named in {self.args.used} are taken as used. A used spare must have every input '
                 'connected and off the spare tie nets, and its output must drive at least one load pin.')
        self.say()
        self.lines += table(('kit', 'used', 'left'), kit_rows, set())
        self.say()
        if rows:
            self.lines += table(('used spare', 'family', 'inputs connected', 'on a tie net', 'output net', 'loads',
                                 'result'), rows, {2, 3, 5})
        else:
            self.say('No spare cell of the DEF is named as used.')
        self.say()

    def isolation(self):
        design, library = self.design, self.library
        spare_names = self.spare_names | self.tie_names
        components = design.components
        pins_of = self.connected_pins()

        # a used spare still on a tie net is reported with the used spares, so here it counts as neither
        # functional nor free, while the clock and scan traces pass through it as functional logic
        idle = spare_names | {component.name for component in self.used_cells}

        def functional(net):
            return any(name == 'PIN' or (name in components and name not in idle)
                       for name, _ in design.nets[net])

        clock = self.clock_nets(pins_of, spare_names)
        scan = self.scan_nets(pins_of, spare_names)

        violations = defaultdict(list)
        for component in sorted(self.spares, key=lambda item: item.name):
            connected = dict(pins_of.get(component.name, ()))
            for pin in library.inputs(component.master):
                if pin not in connected:
                    violations['input open'].append(f'{component.name} {pin}')
            for pin, net in sorted(connected.items()):
                direction = library.direction(component.master, pin)
                where = f'{component.name} {pin} on {net}'
                others = [item for item in design.nets[net] if item != (component.name, pin)]
                if direction == 'INPUT':
                    drivers = [(name, other) for name, other in others if name == 'PIN' or
                               (name in components and library.direction(components[name].master, other) == 'OUTPUT')]
                    if len(drivers) != 1 or drivers[0][0] not in self.tie_names:
                        violations['input not held by a spare tie'].append(where)
                elif direction == 'OUTPUT':
                    if others:
                        violations['output not open'].append(where)
                elif direction is None:
                    violations['pin unknown to the LEF'].append(where)
                    continue
                self.classify_net(net, where, functional, clock, scan, violations)

        for component in sorted(self.ties, key=lambda item: item.name):
            for pin, net in sorted(pins_of.get(component.name, ())):
                where = f'{component.name} {pin} on {net}'
                reaches = [name for name, _ in design.nets[net] if name == 'PIN' or name not in idle]
                if reaches:
                    violations['tie reaches a functional cell'].append(where)
                self.classify_net(net, where, lambda item: False, clock, scan, violations)

        kinds = ('input open', 'input not held by a spare tie', 'output not open', 'pin on a functional net',
                 'pin on a clock net', 'pin on a scan chain', 'tie reaches a functional cell', 'pin unknown to the LEF')
        rows = []
        for kind in kinds:
            found = violations.get(kind, [])
            rows.append((kind, len(found), found[0] if found else ''))
            if found:
                examples = ', '.join(found[:3])
                self.fail(f'isolation: {len(found)} x {kind} ({examples})')
        free = 'free ' if self.used is not None else ''
        self.say(f'Isolation of {len(self.spares)} {free}spare cells and {len(self.ties)} spare ties '
                 f'({len(clock)} clock nets, {len(scan)} scan chain nets)')
        self.say()
        self.lines += table(('violation', 'count', 'first example'), rows, {1})
        self.say()

    def classify_net(self, net, where, functional, clock, scan, violations):
        if functional(net):
            violations['pin on a functional net'].append(where)
        if net in clock:
            violations['pin on a clock net'].append(where)
        if net in scan:
            violations['pin on a scan chain'].append(where)

    def clock_nets(self, pins_of, spare_names):
        design, library, components = self.design, self.library, self.design.components
        clock = set()
        for net, pins in design.nets.items():
            for name, pin in pins:
                if name == 'PIN':
                    if pin in self.args.clock_port:
                        clock.add(net)
                elif pin in ('CLK', 'clk') and name not in spare_names and name in components:
                    clock.add(net)
        frontier = list(clock)
        while frontier:
            net = frontier.pop()
            for name, pin in design.nets[net]:
                if name == 'PIN' or name in spare_names or name not in components:
                    continue
                master = components[name].master
                cell = family(master)
                through = cell.startswith(BUFFERS) or (cell.startswith('ICG') and pin == 'CLK')
                if not through or library.direction(master, pin) != 'INPUT':
                    continue
                for other, driven in pins_of[name]:
                    if library.direction(master, other) == 'OUTPUT' and driven not in clock:
                        clock.add(driven)
                        frontier.append(driven)
        return clock

    def scan_nets(self, pins_of, spare_names):
        design, library, components = self.design, self.library, self.design.components
        scan = set()
        for net, pins in design.nets.items():
            for name, pin in pins:
                if name == 'PIN':
                    if pin.startswith(('scan_in', 'scan_out')):
                        scan.add(net)
                elif pin == 'SI' and name not in spare_names and name in components:
                    scan.add(net)

        # chains pass through buffers and inverters between flops, so walk back through them
        frontier = list(scan)
        while frontier:
            net = frontier.pop()
            for name, pin in design.nets[net]:
                if name == 'PIN' or name in spare_names or name not in components:
                    continue
                master = components[name].master
                if not family(master).startswith(BUFFERS) or library.direction(master, pin) != 'OUTPUT':
                    continue
                for other, source in pins_of[name]:
                    if library.direction(master, other) == 'INPUT' and source not in scan:
                        scan.add(source)
                        frontier.append(source)
        return scan

    def spread(self):
        design, library, args = self.design, self.library, self.args
        dbu = design.dbu
        step = 10 * dbu

        registers = [component for component in self.functional
                     if family(component.master).startswith(SEQUENTIAL)]
        units = defaultdict(list)
        register_points = []
        for component in registers:
            unit = unit_of(component.name)
            x, y = centre(library, component, dbu)
            units[unit].append((x, y))
            register_points.append((x, y, unit))
        register_grid = Grid(register_points, 5 * dbu)

        families = defaultdict(list)
        gates, flops = [], []
        inside = Counter()
        for component in self.spares:
            cell = family(component.master)
            x, y = centre(library, component, dbu)
            families[cell].append((x, y, component.name))
            (flops if cell.startswith(SEQUENTIAL) else gates).append((x, y, component.name))
            _, nearest = register_grid.nearest(x, y)
            if nearest:
                inside[nearest[2]] += 1
        gate_grid = Grid(gates, step)
        flop_grid = Grid(flops, step)
        family_grids = {cell: Grid(points, step) for cell, points in families.items()}
        family_names = sorted(families, key=lambda cell: (cell.startswith(SEQUENTIAL), cell))

        required = [f'PE {index}' for index in range(args.pe_count)] + list(REQUIRED_UNITS)
        rows, family_rows = [], []
        for unit in sorted(set(units) | set(required), key=unit_order):
            points = units.get(unit, [])
            worst_gate = worst_flop = None
            worst_family = {}
            for x, y in points:
                distance, _ = gate_grid.nearest(x, y)
                if distance is not None and (worst_gate is None or distance > worst_gate):
                    worst_gate = distance
                distance, _ = flop_grid.nearest(x, y)
                if distance is not None and (worst_flop is None or distance > worst_flop):
                    worst_flop = distance
                for cell, grid in family_grids.items():
                    distance, _ = grid.nearest(x, y)
                    if distance is not None and distance > worst_family.get(cell, -1):
                        worst_family[cell] = distance
            label = unit + (' *' if unit in required else '')
            rows.append((label, len(points), inside[unit], um(worst_gate, dbu), um(worst_flop, dbu)))
            family_rows.append([label] + [um(worst_family.get(cell), dbu) for cell in family_names])
            if unit in required and not points:
                self.fail(f'{unit} has no registers in the DEF')
            elif unit in required and not inside[unit]:
                self.fail(f'{unit} has no spare cell in its region ({len(points)} registers)')

        self.say('Spread by unit')
        self.say()
        self.say('A unit\'s region holds the spare cells whose nearest functional register belongs to it. '
                 'Distances are the worst over the unit\'s registers, in um. Units marked * must have '
                 'a spare cell in their region.')
        self.say()
        self.lines += table(('unit', 'registers', 'spares inside', 'to a spare gate', 'to a spare flop'), rows,
                            {1, 2, 3, 4})
        self.say()
        self.say('Worst distance from a unit\'s registers to the nearest spare of each family, um')
        self.say()
        self.lines += table(['unit'] + family_names, family_rows, set(range(1, len(family_names) + 1)))
        self.say()

        worst, worst_cell, over = None, None, 0
        limit = args.max_distance * dbu
        for component in self.functional:
            x, y = centre(library, component, dbu)
            distance, _ = gate_grid.nearest(x, y)
            if distance is None:
                continue
            if distance > limit:
                over += 1
            if worst is None or distance > worst:
                worst, worst_cell = distance, component
        if worst is None:
            self.fail('there are no spare gates to measure a distance to')
            return
        where = f'{worst_cell.name} at ({worst_cell.x / dbu:.2f}, {worst_cell.y / dbu:.2f})'
        self.worst = worst / dbu
        gate = 'free spare gate' if self.used is not None else 'spare gate'
        self.say(f'worst distance from a functional cell to the nearest {gate}: {worst / dbu:.1f} um '
                 f'({where}), limit {args.max_distance:g} um, {over} cells over it')
        self.say()
        if worst > limit:
            self.fail(f'{over} functional cells are more than {args.max_distance:g} um from a spare gate, '
                      f'worst {worst / dbu:.1f} um ({where})')


def main():
    parser = argparse.ArgumentParser(description='Checks the count, isolation and spread of the spare cells in a DEF.')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--max-distance', type=float, default=25.0, help='um from any functional cell to a spare gate')
    parser.add_argument('--min-share', type=float, default=0.5, help='percent of the placed logic cells')
    parser.add_argument('--max-share', type=float, default=2.0, help='percent of the placed logic cells')
    parser.add_argument('--pe-count', type=int, default=16)
    parser.add_argument('--clock-port', nargs='*', default=['clk'])
    parser.add_argument('--used', help='spare cells an ECO used, one instance name a line')
    args = parser.parse_args()

    used = None
    if args.used is not None:
        try:
            used = read_used(args.used)
        except (OSError, DefError, UnicodeDecodeError) as error:
            print(f'FAIL cannot read the used spares: {error}')
            return 2

    try:
        library = Library(args.lef)
    except (OSError, ValueError) as error:
        print(f'FAIL cannot read the LEF: {error}')
        return 2
    try:
        design = Design(args.def_path)
    except (OSError, DefError, ValueError) as error:
        print(f'FAIL cannot read {args.def_path}: {error}')
        return 2

    check = Check(design, library, args, used)
    check.run()
    for line in check.lines:
        print(line)
    if check.spares and used is not None:
        worst = '-' if check.worst is None else f'{check.worst:.1f} um'
        print(f'summary: {len(check.used_cells)} spare cells used, {len(check.spares)} free, {check.share:.2f}% of '
              f'{len(check.logic)} placed logic cells (spare cells and ties included), {len(check.ties)} spare ties, '
              f'worst distance from a functional cell to a free spare gate {worst}')
    elif check.spares:
        worst = '-' if check.worst is None else f'{check.worst:.1f} um'
        print(f'summary: {len(check.spares)} spare cells, {check.share:.2f}% of {len(check.logic)} placed logic cells '
              f'(spare cells and ties included), {len(check.ties)} spare ties, worst distance from a functional cell '
              f'to a spare gate {worst}')
    for line in check.failures:
        print(line)
    print('spare cells: ' + ('FAIL' if check.failures else 'pass'))
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
