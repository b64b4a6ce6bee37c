# ----------------------------------------------------------------------------
# netlist_logic.py  Gate-level netlists as logic, for the patch stage
# ----------------------------------------------------------------------------

import hashlib
import re

# ============================================================================
# Liberty
# ============================================================================

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
BUS_RE = re.compile(r'^\s*bus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
AREA_RE = re.compile(r'^\s*area\s*:\s*([0-9.]+)')
TEST_CELL_RE = re.compile(r'^\s*test_cell\s*\(')
SEQUENTIAL_RE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(')
CLOCK_RE = re.compile(r'^\s*clock\s*:\s*true')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.area = 0.0


def read_liberty(path, cells=None):
    """Pins, directions, functions and areas of every cell in one file."""
    cells = {} if cells is None else cells
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    pin_depth = None
    skip_depth = None
    with open(path) as handle:
        for line in handle:
            if skip_depth is not None:
                depth += line.count('{') - line.count('}')
                if depth <= skip_depth:
                    skip_depth = None
                continue
            if TEST_CELL_RE.match(line):
                skip_depth = depth
                depth += line.count('{') - line.count('}')
                continue
            match = CELL_RE.match(line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = PIN_RE.match(line) or BUS_RE.match(line)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                elif SEQUENTIAL_RE.match(line):
                    cell.sequential = True
                elif pin is not None:
                    match = DIRECTION_RE.match(line)
                    if match:
                        direction = match.group(1)
                        if direction == 'input':
                            cell.inputs.append(pin)
                        elif direction == 'output':
                            cell.outputs.setdefault(pin, None)
                    match = FUNCTION_RE.match(line)
                    if match and direction == 'output':
                        cell.outputs[pin] = match.group(1)
                    if CLOCK_RE.match(line):
                        cell.clocks.add(pin)
                else:
                    match = AREA_RE.match(line)
                    if match and depth == cell_depth + 1:
                        cell.area = float(match.group(1))
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# ============================================================================
# Liberty functions
# ============================================================================

def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()&|*+^']|0|1", text)


def parse_function(text):
    """A Liberty function as a nested tuple: ('var', name), ('not', x),
    ('and', a, b), ('or', a, b), ('xor', a, b) or ('const', 0/1)."""
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('|', '+'):
            take()
            left = ('or', left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = ('xor', left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            left = ('and', left, parse_unary())
        return left

    def parse_unary():
        token = take()
        if token == '!':
            node = ('not', parse_unary())
        elif token == '(':
            node = parse_or()
            if take() != ')':
                raise ValueError('unbalanced function: ' + text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError('unparsed function: ' + text)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def function_pins(tree, pins=None):
    pins = set() if pins is None else pins
    if tree[0] == 'var':
        pins.add(tree[1])
    elif tree[0] in ('not', 'and', 'or', 'xor'):
        for child in tree[1:]:
            function_pins(child, pins)
    return pins


# ============================================================================
# Verilog netlists
# ============================================================================

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = {}


def _clean_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return re.sub(r'\s+', '', text)


def _split_top(text, separator=','):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        if char == separator and depth == 0:
            parts.append(''.join(current))
            current = []
        else:
            current.append(char)
    if ''.join(current).strip():
        parts.append(''.join(current))
    return parts


def _expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        bits = []
        for part in _split_top(expression[1:-1]):
            bits.extend(_expand(part, widths))
        return bits
    match = re.match(r"^(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", expression)
    if match:
        width = int(match.group(1))
        digits = match.group(3).replace('_', '')
        value = int(digits, 2 if match.group(2) == 'b' else 16)
        return ['1\'b%d' % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    if expression.startswith('\\'):
        return [_clean_name(expression)]
    match = re.match(r'^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$', expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
    match = re.match(r'^([A-Za-z_][A-Za-z0-9_$]*)$', expression)
    if match and match.group(1) in widths:
        high, low = widths[match.group(1)]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (match.group(1), bit) for bit in range(high, low + step, step)]
    return [_clean_name(expression)]


def read_verilog(path, cells):
    """One flat module of library cells, with its ports and connections."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    netlist = Netlist()
    widths = {}
    statements = []
    current = []
    escaped = False
    for char in text:
        if char == '\\':
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ';' and not escaped:
            statements.append(''.join(current).strip())
            current = []
        else:
            current.append(char)
    for statement in statements:
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        rest = words[1] if len(words) > 1 else ''
        if keyword == 'module':
            netlist.top = rest.split('(')[0].strip()
        elif keyword in ('input', 'output', 'inout', 'wire'):
            match = re.match(r'^\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$', rest, re.S)
            names = match.group(3) if match else rest
            for name in _split_top(names):
                name = _clean_name(name)
                if not name:
                    continue
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    widths[name] = (high, low)
                    step = -1 if high >= low else 1
                    bits = ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
                else:
                    bits = [name]
                if keyword == 'input':
                    netlist.inputs.extend(bits)
                elif keyword == 'output':
                    netlist.outputs.extend(bits)
        elif keyword == 'assign':
            left, right = rest.split('=', 1)
            left_bits = _expand(left, widths)
            right_bits = _expand(right, widths)
            for target, source in zip(left_bits, right_bits):
                netlist.aliases[target] = source
        elif keyword == 'endmodule':
            continue
        else:
            master = keyword
            match = re.match(r'^(\\\S+|\S+)\s*\((.*)\)\s*$', rest, re.S)
            if not match:
                continue
            instance = Instance(_clean_name(match.group(1)), master)
            for connection in _split_top(match.group(2)):
                connection = connection.strip()
                pin_match = re.match(r'^\.(\w+)\s*\((.*)\)$', connection, re.S)
                if not pin_match:
                    continue
                bits = _expand(pin_match.group(2), widths)
                pin = pin_match.group(1)
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        instance.pins['%s[%d]' % (pin, len(bits) - 1 - index)] = bit
            netlist.instances[instance.name] = instance
    _connect(netlist, cells)
    return netlist


def _base_pin(pin):
    return pin.split('[')[0]


def _connect(netlist, cells):
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        for pin, net in instance.pins.items():
            net = netlist.aliases.get(net, net)
            instance.pins[pin] = net
            if cell is not None and _base_pin(pin) in cell.outputs:
                netlist.drivers[net] = (instance.name, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance.name, pin))
    for port in netlist.outputs:
        source = netlist.aliases.get(port, port)
        netlist.loads.setdefault(source, []).append(('port', port))


# ============================================================================
# Logic of a netlist
# ============================================================================

WIDTH = 2048
MASK = (1 << WIDTH) - 1


def random_word(name, salt=''):
    """A fixed pseudo-random pattern word for one variable name."""
    digest = b''
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(('%s|%s|%d' % (salt, name, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(digest, 'little') & MASK


class Logic:
    """Bit-parallel values of a netlist's nets in functional mode. Variables
    are ports and the outputs of registers, latches and macros, named alike in
    any synthesis of the same RTL; constants hold the named inputs."""

    def __init__(self, netlist, cells, constants=None, salt=''):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants or {}
        self.salt = salt
        self.values = {}
        self.trees = {}
        self.overrides = {}

    def variable_of(self, net):
        """The variable that a net stands for, or None if a gate drives it."""
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ('port', net)
        name, pin = driver
        instance = self.netlist.instances[name]
        cell = self.cells.get(instance.master)
        if cell is None:
            return ('state', name + '/' + pin)
        function = cell.outputs.get(_base_pin(pin))
        if function is None:
            return ('state', name + '/' + pin)
        if cell.sequential:
            if function.replace(' ', '') in ('IQN', '!IQ', 'IQ\''):
                return ('state_not', name + '/Q')
            if function.replace(' ', '') == 'IQ':
                return ('state', name + '/Q')
            return ('state', name + '/' + pin)
        return None

    def word_of_variable(self, variable):
        kind, name = variable
        if kind == 'port':
            if name in self.constants:
                return MASK if self.constants[name] else 0
            return random_word('port:' + name, self.salt)
        word = random_word('state:' + name, self.salt)
        return word ^ MASK if kind == 'state_not' else word

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.cells[master].outputs[pin]
            self.trees[key] = parse_function(function) if function else None
        return self.trees[key]

    def value(self, net):
        """The net's word, evaluated through its fan-in cone."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.overrides:
                self.values[current] = self.overrides[current]
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = MASK
                stack.pop()
                continue
            variable = self.variable_of(current)
            if variable is not None:
                self.values[current] = self.word_of_variable(variable)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            instance = self.netlist.instances[name]
            tree = self.tree(instance.master, pin)
            if tree is None:
                raise ValueError('no function for %s/%s (%s)' % (name, pin, instance.master))
            pending = [instance.pins.get(input_pin, "1'b0") for input_pin in sorted(function_pins(tree))
                       if instance.pins.get(input_pin, "1'b0") not in self.values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {input_pin: self.values[instance.pins.get(input_pin, "1'b0")]
                      for input_pin in function_pins(tree)}
            self.values[current] = evaluate(tree, inputs, MASK)
            stack.pop()
        return self.values[net]

    def cone(self, roots):
        """Every net of the roots' fan-in cones with the variable it stands
        for (None where a gate drives it), depth first, pins in name order."""
        seen = set()
        stack = list(reversed(roots))
        while stack:
            current = stack.pop()
            if current in seen or current in ("1'b0", "1'b1"):
                continue
            seen.add(current)
            variable = self.variable_of(current)
            yield current, variable
            if variable is not None:
                continue
            name, pin = self.netlist.drivers[current]
            instance = self.netlist.instances[name]
            for input_pin in sorted(function_pins(self.tree(instance.master, pin)), reverse=True):
                stack.append(instance.pins.get(input_pin, "1'b0"))

    def support(self, net, limit=None):
        """Variables and gate-driven nets of the net's fan-in cone."""
        variables = set()
        gates = []
        for current, variable in self.cone([net]):
            if variable is not None:
                variables.add(variable)
                continue
            gates.append(current)
            if limit is not None and len(gates) > limit:
                break
        return variables, gates
