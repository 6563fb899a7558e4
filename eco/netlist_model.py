"""Gate-level netlist with Liberty functions, simulated on packed random vectors"""

import re

# Liberty

LIBERTY_ITEM = re.compile(r"""
    (?P<open>(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;)
  | (?P<complex>[A-Za-z_]\w*\s*\((?:[^()"]|"[^"]*")*\)\s*;)
""", re.X | re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.inverted_outputs = set()

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        base = pin.split("[")[0]
        if base in self.buses:
            return self.buses[base][0]
        return None

    def bus_bits(self, pin, count):
        """Pin names of a bus connection, most significant first"""
        if pin in self.buses and self.buses[pin][1] is not None:
            high, low = self.buses[pin][1]
            step = -1 if high >= low else 1
            bits = [f"{pin}[{index}]" for index in range(high, low + step, step)]
            if len(bits) == count:
                return bits
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def combinational(self):
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        return (not self.sequential and not self.buses and bool(outputs)
                and all(pin in self.functions for pin in outputs))


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        types = {}
        stack = []
        cell = None
        bus = None
        pin = None
        current_type = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("open"):
                group = match.group("group")
                argument = unquote(match.group("args"))
                stack.append(group)
                if group == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell is None and group == "type":
                    current_type = argument
                    types[argument] = {}
                elif cell is not None and group == "bus" and len(stack) == 3:
                    bus = argument
                    cell.buses[bus] = [None, None]
                elif cell is not None and group == "pin" and stack[-2] in ("cell", "bus"):
                    pin = argument
                    if bus is None and "[" not in pin:
                        cell.pins.setdefault(pin, None)
                elif cell is not None and group in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory"):
                    cell.sequential = True
            elif match.group("close"):
                if not stack:
                    continue
                group = stack.pop()
                if group == "cell":
                    cell = None
                elif group == "bus":
                    bus = None
                elif group == "pin":
                    pin = None
                elif group == "type":
                    current_type = None
            elif match.group("simple"):
                name = match.group("name")
                value = unquote(match.group("value"))
                if current_type is not None and name in ("bit_from", "bit_to"):
                    types[current_type][name] = int(value)
                if cell is None:
                    continue
                if name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                    cell.sequential = True
                if bus is not None and pin is None:
                    if name == "direction":
                        cell.buses[bus][0] = value
                    elif name == "bus_type" and value in types:
                        bits = types[value]
                        cell.buses[bus][1] = (bits.get("bit_from", 0), bits.get("bit_to", 0))
                elif pin is not None and bus is None and "[" not in pin:
                    if name == "direction":
                        cell.pins[pin] = value
                    elif name == "function":
                        cell.functions[pin] = value
                        if re.fullmatch(r"\s*(IQN|!\s*\(?\s*IQ\s*\)?)\s*", value):
                            cell.inverted_outputs.add(pin)
                    elif name in ("clock", "clock_gate_clock_pin") and value.lower() == "true":
                        cell.clock_pins.add(pin)
                    elif name == "state_function":
                        cell.sequential = True
                elif pin is not None and bus is not None and name == "clock" and value.lower() == "true":
                    cell.clock_pins.add(bus)
        for cell_item in cells.values():
            cell_item.pins = {name: direction for name, direction in cell_item.pins.items()
                              if direction in ("input", "output", "inout")}
    return cells


# Boolean functions of Liberty, compiled to bitwise Python on packed vectors

class FunctionParser:
    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.inputs = []

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        code = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"trailing {self.peek()!r}")
        return code

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_not()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            code = f"(M ^ {self.parse_not()})"
        else:
            code = self.parse_atom()
        while self.peek() == "'":
            self.take()
            code = f"(M ^ {code})"
        return code

    def parse_atom(self):
        token = self.take()
        if token == "(":
            code = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing )")
            return code
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r}")
        if token not in self.inputs:
            self.inputs.append(token)
        return f"v[{self.inputs.index(token)}]"


COMPILED = {}


def compiled(function):
    if function not in COMPILED:
        parser = FunctionParser(function)
        code = parser.parse()
        COMPILED[function] = (eval(f"lambda v, M: {code}"), parser.inputs)
    return COMPILED[function]


# Gate-level Verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.alias = {}
        self.read(path, cells)

    def canonical(self, net):
        seen = []
        while net in self.alias:
            seen.append(net)
            net = self.alias[net]
        for item in seen:
            self.alias[item] = net
        return net

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("mark", mark))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, value = self.next()
            if kind == "id" and value == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit(f"{path}: more than one module; a flat netlist is needed")
                self.read_module(cells)
        if modules == 0:
            raise SystemExit(f"{path}: no module")
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def expect(self, value):
        kind, found = self.next()
        if found != value:
            raise SystemExit(f"{self.path}: expected {value!r}, found {found!r} at token {self.position}")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        high = int(self.next()[1])
        self.expect(":")
        low = int(self.next()[1])
        self.expect("]")
        return (high, low)

    def read_module(self, cells):
        self.top = self.next()[1]
        if self.peek()[1] == "(":
            depth = 0
            while True:
                kind, value = self.next()
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
        self.expect(";")
        while True:
            kind, value = self.next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                bits = self.read_range()
                names = []
                while True:
                    names.append(self.next()[1])
                    separator = self.next()[1]
                    if separator == ";":
                        break
                for name in names:
                    if bits is not None:
                        self.vectors[name] = bits
                    if value != "wire":
                        for bit in self.bits_of(name):
                            self.ports[bit] = value
                            self.port_order.append(bit)
            elif value == "assign":
                left = self.read_expression()
                self.expect("=")
                right = self.read_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise SystemExit(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if target != source:
                        self.alias[target] = source
            elif kind == "id":
                master = value
                if self.peek()[1] == "#":
                    raise SystemExit(f"{self.path}: parameters on {master} are not read")
                name = self.next()[1]
                self.expect("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.expect(".")
                    pin = self.next()[1]
                    self.expect("(")
                    bits = [] if self.peek()[1] == ")" else self.read_expression()
                    self.expect(")")
                    connections[pin] = bits
                    if self.peek()[1] == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                cell = cells.get(master)
                if cell is None:
                    raise SystemExit(f"{self.path}: no Liberty cell {master} for {name}")
                pins = {}
                for pin, bits in connections.items():
                    if not bits:
                        continue
                    if len(bits) == 1 and pin not in cell.buses:
                        pins[pin] = bits[0]
                    else:
                        for bit_pin, bit in zip(cell.bus_bits(pin, len(bits)), bits):
                            pins[bit_pin] = bit
                self.instances[name] = (master, pins)
            else:
                raise SystemExit(f"{self.path}: cannot read {value!r} at token {self.position}")

    def bits_of(self, name, index=None):
        if name in self.vectors:
            high, low = self.vectors[name]
            if index is None:
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            high, low = index
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if index is not None:
            if index[0] != index[1]:
                raise SystemExit(f"{self.path}: part select of scalar {name}")
            return [f"{name}[{index[0]}]"]
        return [name]

    def read_expression(self):
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.read_expression()
                separator = self.next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise SystemExit(f"{self.path}: bad concatenation")
        if kind == "const":
            return constant_bits(value)
        if kind == "num":
            return constant_bits(f"32'd{value}")
        if kind != "id":
            raise SystemExit(f"{self.path}: unexpected {value!r}")
        if self.peek()[1] == "[":
            self.next()
            high = int(self.next()[1])
            low = high
            if self.peek()[1] == ":":
                self.next()
                low = int(self.next()[1])
            self.expect("]")
            return self.bits_of(value, (high, low))
        return self.bits_of(value)


CONSTANT_NETS = ("$const0", "$const1")


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    radix = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise SystemExit(f"unknown bits in constant {text}")
    value = int(digits, radix)
    return [CONSTANT_NETS[(value >> bit) & 1] for bit in range(width - 1, -1, -1)]


# Netlist model: combinational gates between leaves (inputs and state cell
# outputs) and endpoints (state cell inputs and outputs)

def register_key(name):
    """A register's name without the suffix that synthesis appends"""
    if name.endswith("_") and "$_" in name:
        return name.split("$_")[0]
    return name


class Model:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.gates = {}
        self.driver = {}
        self.loads = {}
        self.leaves = {}
        self.endpoints = {}
        self.state = {}
        self.inverted_leaves = {}
        canonical = netlist.canonical
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            pins = {pin: canonical(net) for pin, net in pins.items()}
            key = register_key(name)
            if cell.combinational():
                inputs = {pin: net for pin, net in pins.items() if cell.direction(pin) == "input"}
                for pin, net in pins.items():
                    direction = cell.direction(pin)
                    if direction == "output":
                        function, names = compiled(cell.functions[pin])
                        missing = [item for item in names if item not in inputs]
                        if missing:
                            raise SystemExit(f"{name}: input {missing[0]} of {master} is unconnected")
                        self.gates[net] = (name, master, pin, function, [inputs[item] for item in names], names)
                        self.set_driver(net, ("gate", name, pin))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))
                continue
            if not any(cell.direction(pin) == "output" for pin in pins) and not cell.sequential and not cell.buses:
                # fill, antenna and tap cells
                for pin, net in pins.items():
                    self.loads.setdefault(net, []).append((name, pin))
                continue
            self.state[key] = (name, master)
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    self.leaves[net] = ("pin", key, pin)
                    self.inverted_leaves[net] = pin in cell.inverted_outputs
                    self.set_driver(net, ("state", name, pin))
                elif direction == "input":
                    self.endpoints[("pin", key, pin)] = net
                    self.loads.setdefault(net, []).append((name, pin))
                elif direction is None:
                    raise SystemExit(f"{name}: {master} has no pin {pin}")
        for port, direction in netlist.ports.items():
            net = canonical(port)
            if direction == "input":
                self.leaves[net] = ("port", port)
                self.set_driver(net, ("port", port))
            else:
                self.endpoints[("port", port)] = net
        self.order = self.topological_order()

    def set_driver(self, net, driver):
        if net in self.driver and net not in CONSTANT_NETS:
            raise SystemExit(f"{self.netlist.path}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def topological_order(self):
        pending = {}
        users = {}
        for net, gate in self.gates.items():
            count = 0
            for source in gate[4]:
                if source in self.gates:
                    count += 1
                    users.setdefault(source, []).append(net)
            pending[net] = count
        ready = [net for net, count in pending.items() if count == 0]
        order = []
        while ready:
            net = ready.pop()
            order.append(net)
            for user in users.get(net, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            stuck = sorted(net for net, count in pending.items() if count > 0)[:5]
            raise SystemExit(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        return order

    def simulate(self, stimulus, keep_nets=()):
        """Each net's values, kept as a hash; a value is dropped once its last reader has used it.

        The full values of the nets in keep_nets are returned too.
        """
        mask = stimulus.mask
        readers = {}
        for net in self.order:
            for source in self.gates[net][4]:
                readers[source] = readers.get(source, 0) + 1
        values = {}
        hashes = {}
        kept = {}

        def keep(net, value):
            hashes[net] = hash(value)
            if readers.get(net, 0):
                values[net] = value
            if net in keep_nets:
                kept[net] = value

        keep("$const0", 0)
        keep("$const1", mask)
        for net, key in self.leaves.items():
            keep(net, stimulus.value(key, self.inverted_leaves.get(net, False)))
        for net in self.order:
            inputs = self.gates[net][4]
            function = self.gates[net][3]
            arguments = []
            for source in inputs:
                arguments.append(values.get(source, 0))
                if source in readers:
                    readers[source] -= 1
                    if readers[source] == 0:
                        values.pop(source, None)
            keep(net, function(arguments, mask) & mask)
        if keep_nets:
            return hashes, kept
        return hashes


