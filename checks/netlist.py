import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTIONS = ('input', 'output', 'inout')


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = []
        with open(path) as handle:
            text = handle.read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(('//', '/*'))]
        self.position = 0
        self._parse()
        del self.tokens

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self, expected=None):
        token = self._peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f'{self.path}: expected {expected!r}, found {token!r} at token {self.position}')
        self.position += 1
        return token

    def _skip_statement(self):
        while self._take() != ';':
            pass

    def _name(self):
        token = self._take()
        return token[1:] if token.startswith('\\') else token

    def _range(self):
        if self._peek() != '[':
            return None
        self._take('[')
        high = int(self._take())
        self._take(':')
        low = int(self._take())
        self._take(']')
        return high, low

    def _expression(self):
        # bit names, most significant first, with None for a constant bit
        token = self._peek()
        if token == ')':
            return []
        if token == '{':
            self._take('{')
            bits = []
            while True:
                bits += self._expression()
                if self._take() == '}':
                    return bits
        if "'" in token:
            self._take()
            width = int(token.split("'")[0] or 1)
            return [None] * width
        name = self._name()
        if self._peek() == '[':
            self._take('[')
            high = int(self._take())
            if self._peek() == ':':
                self._take(':')
                low = int(self._take())
                self._take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            self._take(']')
            return [f'{name}[{high}]']
        if name in self.ports and self.ports[name][1] is not None:
            high, low = self.ports[name][1]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    def _parse(self):
        while self._peek() != 'module':
            self._take()
        self._take('module')
        self.name = self._name()
        self._skip_statement()
        while True:
            token = self._peek()
            if token == 'endmodule':
                break
            if token in DIRECTIONS:
                self._take()
                bits = self._range()
                while True:
                    self.ports[self._name()] = (token, bits)
                    if self._take() == ';':
                        break
            elif token in ('wire', 'reg', 'supply0', 'supply1', 'tri'):
                self._skip_statement()
            elif token == 'assign':
                self._take()
                target = self._expression()
                self._take('=')
                source = self._expression()
                self._take(';')
                self.aliases += list(zip(target, source))
            else:
                master = self._name()
                if self._peek() == '#':
                    raise ValueError(f'{self.path}: parameters on {master} are not read')
                name = self._name()
                pins = {}
                self._take('(')
                while self._peek() != ')':
                    self._take('.')
                    pin = self._name()
                    self._take('(')
                    bits = self._expression()
                    self._take(')')
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                    if self._peek() == ',':
                        self._take(',')
                self._take(')')
                self._take(';')
                self.instances[name] = (master, pins)

    def port_bits(self, direction=None):
        bits = []
        for name, (kind, width) in self.ports.items():
            if direction is not None and kind != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits += [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return bits

    def masters(self):
        return {master for master, _ in self.instances.values()}
