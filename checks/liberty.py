import gzip
import re

TOKEN = re.compile(r'\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)
CELL_START = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
TABLE = re.compile(r'\b(values|index_\d)\s*\([^()]*\)\s*;')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return TABLE.sub('', handle.read())


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token


def parse_group(text):
    stream = tokens(text)
    root = Group('root', [])
    stack = [root]
    pending = []
    for token in stream:
        if token == '{':
            kind, args = pending[0], [a.strip('"') for a in pending[1:] if a not in '(),']
            group = Group(kind, args)
            stack[-1].children.append(group)
            stack.append(group)
            pending = []
        elif token == '}':
            stack.pop()
            pending = []
        elif token == ';':
            if len(pending) >= 3 and pending[1] == ':':
                stack[-1].attributes[pending[0]] = ' '.join(pending[2:]).strip('"')
            pending = []
        else:
            pending.append(token)
    return root.children[0]


def cell_groups(path, wanted=None):
    text = read_text(path)
    for match in CELL_START.finditer(text):
        name = match.group(1)
        if wanted is not None and name not in wanted:
            continue
        depth = 0
        for brace in re.finditer(r'[{}]', text[match.end() - 1:]):
            depth += 1 if brace.group(0) == '{' else -1
            if depth == 0:
                end = match.end() - 1 + brace.end()
                break
        else:
            raise ValueError(f'{path}: cell {name} is not closed')
        yield name, parse_group(text[match.start():end])


# boolean functions of liberty

class Expression:
    def __init__(self, op, *operands):
        self.op = op
        self.operands = operands

    def names(self):
        if self.op == 'name':
            return {self.operands[0]}
        if self.op == 'const':
            return set()
        return set().union(*(operand.names() for operand in self.operands))

    def verilog(self, rename=lambda name: name):
        if self.op == 'name':
            return rename(self.operands[0])
        if self.op == 'const':
            return "1'b" + self.operands[0]
        if self.op == 'not':
            return '~' + self.operands[0].verilog(rename)
        joiner = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[self.op]
        return '(' + joiner.join(operand.verilog(rename) for operand in self.operands) + ')'

    def evaluate(self, values):
        if self.op == 'name':
            return values[self.operands[0]]
        if self.op == 'const':
            return int(self.operands[0])
        results = [operand.evaluate(values) for operand in self.operands]
        if self.op == 'not':
            return 1 - results[0]
        if self.op == 'and':
            return int(all(results))
        if self.op == 'or':
            return int(any(results))
        value = 0
        for result in results:
            value ^= result
        return value


def parse_function(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def parse_or():
        operands = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            operands.append(parse_xor())
        return operands[0] if len(operands) == 1 else Expression('or', *operands)

    def parse_xor():
        operands = [parse_and()]
        while peek() == '^':
            take()
            operands.append(parse_and())
        return operands[0] if len(operands) == 1 else Expression('xor', *operands)

    # a space between two terms is an and
    def parse_and():
        operands = [parse_unary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            operands.append(parse_unary())
        return operands[0] if len(operands) == 1 else Expression('and', *operands)

    def parse_unary():
        if peek() == '!':
            take()
            return Expression('not', parse_unary())
        token = take()
        if token == '(':
            result = parse_or()
            if take() != ')':
                raise ValueError(f'unbalanced function "{text}"')
        elif token in ('0', '1'):
            result = Expression('const', token)
        elif token is None or not re.match(r'[A-Za-z_]', token):
            raise ValueError(f'cannot read function "{text}"')
        else:
            result = Expression('name', token)
        while peek() == "'":
            take()
            result = Expression('not', result)
        return result

    result = parse_or()
    if position != len(items):
        raise ValueError(f'cannot read function "{text}"')
    return result


# cells

class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.three_state = {}
        self.state = None
        self.latch = None
        self.clock_gate = None
        pins = {}
        for pin in group.find('pin'):
            for pin_name in pin.args:
                pins[pin_name] = pin
        for pin_name, pin in pins.items():
            direction = pin.attributes.get('direction')
            if direction == 'input':
                self.inputs.append(pin_name)
            elif direction in ('output', 'inout'):
                function = pin.attributes.get('function') or pin.attributes.get('state_function')
                self.outputs[pin_name] = parse_function(function) if function else None
                if 'three_state' in pin.attributes:
                    self.three_state[pin_name] = parse_function(pin.attributes['three_state'])
        for ff in group.find('ff'):
            attributes = ff.attributes
            self.state = {
                'names': ff.args,
                'clock': parse_function(attributes['clocked_on']),
                'next': parse_function(attributes['next_state']),
                'clear': parse_function(attributes['clear']) if 'clear' in attributes else None,
                'preset': parse_function(attributes['preset']) if 'preset' in attributes else None,
            }
        for latch in group.find('latch'):
            self.latch = {
                'names': latch.args,
                'enable': parse_function(latch.attributes['enable']),
                'data': parse_function(latch.attributes['data_in']),
            }
        if 'clock_gating_integrated_cell' in group.attributes:
            roles = {}
            for pin_name, pin in pins.items():
                for role in ('clock', 'enable', 'test', 'out'):
                    if pin.attributes.get(f'clock_gate_{role}_pin') == 'true':
                        roles[role] = pin_name
            kind = group.attributes['clock_gating_integrated_cell']
            if not kind.startswith('latch_posedge') or 'clock' not in roles or 'out' not in roles:
                raise ValueError(f'{name}: clock gate of kind {kind} is not modelled')
            self.clock_gate = roles

    def is_buffer(self):
        return self._single_input_function() == 'buffer'

    def is_inverter(self):
        return self._single_input_function() == 'inverter'

    def _single_input_function(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.state or self.latch:
            return None
        function = next(iter(self.outputs.values()))
        if function is None or function.names() != set(self.inputs):
            return None
        values = [function.evaluate({self.inputs[0]: value}) for value in (0, 1)]
        return {(0, 1): 'buffer', (1, 0): 'inverter'}.get(tuple(values))

    def scan_pins(self):
        # scan input, enable and output, and whether the output inverts the scan input
        if not self.state or not {'SI', 'SE'} <= set(self.inputs):
            return None
        for output, function in self.outputs.items():
            if function is None:
                continue
            polarity = set()
            for scan_in in (0, 1):
                values = {pin: 0 for pin in self.inputs}
                values.update(SI=scan_in, SE=1)
                state = self.state['next'].evaluate(values)
                names = self.state['names']
                values = {names[0]: state, names[1]: 1 - state} if len(names) > 1 else {names[0]: state}
                polarity.add(function.evaluate(values) ^ scan_in)
            if len(polarity) == 1:
                return 'SI', 'SE', output, polarity.pop() == 1
        return None

    def verilog(self):
        ports = self.inputs + list(self.outputs)
        lines = [f'module {self.name} ({", ".join(ports)});']
        lines += [f'  input {pin};' for pin in self.inputs]
        lines += [f'  output {pin};' for pin in self.outputs]
        if self.clock_gate:
            roles = self.clock_gate
            opened = ' | '.join(roles[role] for role in ('enable', 'test') if role in roles) or "1'b1"
            clock = roles['clock']
            lines += ['  reg IQ;',
                      f'  always @* if ({clock} === 1\'b0) IQ = {opened};',
                      f'  else if ({clock} !== 1\'b1 && IQ !== ({opened})) IQ = 1\'bx;',
                      f'  assign {roles["out"]} = {clock} & IQ;',
                      'endmodule', '']
            return '\n'.join(lines)
        if self.state:
            names = self.state['names']
            clock = self.state['clock']
            edge = 'posedge'
            if clock.op == 'not':
                edge, clock = 'negedge', clock.operands[0]
            lines.append(f'  reg {names[0]};')
            if len(names) > 1:
                lines.append(f'  wire {names[1]} = ~{names[0]};')
            state = names[0]
            before, after = ("1'b0", "1'b1") if edge == 'posedge' else ("1'b1", "1'b0")
            lines += ['  reg clock_before;',
                      f'  wire next_state = {self.state["next"].verilog()};',
                      f'  wire clock_now = {clock.verilog()};']
            held = []
            for kind, value in (('clear', "1'b0"), ('preset', "1'b1")):
                if self.state[kind] is not None:
                    lines.append(f'  wire {kind} = {self.state[kind].verilog()};')
                    lines.append(f"  always @* if ({kind} === 1'b1) {state} <= {value};")
                    held.append(f"{kind} !== 1'b1")
            clean = ' && '.join(held + [f'clock_before === {before}', f'clock_now === {after}'])
            unclean = ' && '.join(held + [f'clock_before !== {before}', f'clock_before !== {after}', f'clock_now === {after}'])
            leaving = ' && '.join(held + [f'clock_before === {before}', f'clock_now !== {before}'])
            # an edge from or to x or z keeps only a value that the flop already holds
            lines += ['  always @(clock_now) begin',
                      f'    if ({clean}) {state} <= next_state;',
                      f'    else if (({leaving}) || ({unclean}))',
                      f"      {state} <= {state} === next_state ? {state} : 1'bx;",
                      '    clock_before = clock_now;',
                      '  end']
        if self.latch:
            names = self.latch['names']
            lines.append(f'  reg {names[0]};')
            if len(names) > 1:
                lines.append(f'  wire {names[1]} = ~{names[0]};')
            enable, data = self.latch['enable'].verilog(), self.latch['data'].verilog()
            lines.append(f'  always @* if ({enable} === 1\'b1) {names[0]} = {data};')
            lines.append(f'  else if ({enable} !== 1\'b0 && {names[0]} !== {data}) {names[0]} = 1\'bx;')
        for pin, function in self.outputs.items():
            if function is None:
                raise ValueError(f'{self.name}: output {pin} has no function')
            value = function.verilog()
            if pin in self.three_state:
                value = f"({self.three_state[pin].verilog()}) ? 1'bz : {value}"
            lines.append(f'  assign {pin} = {value};')
        lines += ['endmodule', '']
        return '\n'.join(lines)


def read_cells(paths, wanted=None):
    cells = {}
    for path in paths:
        for name, group in cell_groups(path, wanted):
            if name not in cells:
                cells[name] = Cell(name, group)
    return cells
