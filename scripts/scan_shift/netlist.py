import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X | re.S)

CONSTANT = {"0": "1'b0", "1": "1'b1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return [(port, self.directions[port], self.bits(port)) for port in self.port_order]


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None or (expected is not None and token[1] != expected):
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token[1]

    def name(self):
        kind, value = self.peek()
        if kind != "name":
            raise NetlistError(f"{self.source}: expected a name, found '{value}'")
        self.position += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = []
        while self.peek()[0] is not None:
            self.take("module")
            modules.append(self.module())
        return modules

    def module(self):
        module = Module(self.name(), self.source)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                declared = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.name()
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if declared:
                        module.ranges[name] = declared
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                value = self.expression()
                self.take(";")
                module.assigns.append((target, value))
            else:
                module.instances.append(self.instance())

    def instance(self):
        cell = self.name()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameters on an instance of {cell}")
        name = self.name()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else None
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, connections

    # An expression stays symbolic until its module's ranges are known.
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", value)
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return ("slice", name, high, low)
            self.take("]")
            return ("bit", name, high)
        return ("net", name)


def expand(module, expression):
    kind = expression[0]
    if kind == "net":
        return module.bits(expression[1])
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(module, part)]
    match = re.fullmatch(r"(\d+)'([bBhHdDoO])(\w+)", expression[1])
    if not match:
        return [CONSTANT.get(expression[1], "1'bx")]
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if "x" in digits.lower() or "z" in digits.lower():
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [CONSTANT[str((value >> index) & 1)] for index in range(width - 1, -1, -1)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined in {modules[module.name].source} and {path}")
            modules[module.name] = module
    return modules


# MODEL PORTS
MODEL_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)")


def read_model_ports(paths):
    """Port directions of behavioural models (the SRAM macros), which are never elaborated here."""
    ports = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S):
            ports[match.group(1)] = {port: direction for direction, _, port in MODEL_PORT.findall(match.group(2))}
    return ports


# FLAT GRAPH
class Leaf:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Design:
    """Every leaf instance of one top module, its pins on nets numbered across the hierarchy."""

    def __init__(self, modules, top, cells, models):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.models = models
        self.parent = []
        self.names = []
        self.leaves = []
        self.physical = set()
        self.constants = {}
        self.top = modules[top]
        self.ports = {}
        bindings = {}
        for port, direction, bits in self.top.port_bits():
            for bit in bits:
                bindings[bit] = self.new_net(bit)
                self.ports[bit] = (bindings[bit], direction)
        self.flatten(self.top, "", bindings)
        self.index_nets()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def flatten(self, module, prefix, bindings):
        local = dict(bindings)

        def net(bit):
            if bit.startswith("1'b"):
                bit = "$" + bit
                if bit not in self.constants:
                    self.constants[bit] = self.new_net(bit)
                return self.constants[bit]
            if bit not in local:
                local[bit] = self.new_net(prefix + bit)
            return local[bit]

        for target, value in module.assigns:
            targets, values = expand(module, target), expand(module, value)
            if len(targets) != len(values):
                raise NetlistError(f"{module.name}: assign of {len(values)} bits to {len(targets)}")
            for left, right in zip(targets, values):
                self.union(net(left), net(right))

        for cell, name, connections in module.instances:
            path = prefix + name
            connected = {pin: expand(module, value) for pin, value in connections.items() if value is not None}
            if cell in self.modules:
                child = self.modules[cell]
                child_bindings = {}
                for port, bits in connected.items():
                    if port not in child.directions:
                        raise NetlistError(f"{path}: {cell} has no port {port}")
                    child_bits = child.bits(port)
                    if len(child_bits) != len(bits):
                        raise NetlistError(f"{path}: port {port} takes {len(child_bits)} bits, given {len(bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        child_bindings[child_bit] = net(bit)
                self.flatten(child, path + "/", child_bindings)
            elif cell in self.cells or cell in self.models:
                pins = {pin: [net(bit) for bit in bits] for pin, bits in connected.items()}
                self.leaves.append(Leaf(path, cell, pins))
            elif not connected:
                self.physical.add(cell)
            else:
                raise NetlistError(f"{path}: cell {cell} has no model")

    def direction(self, leaf, pin):
        if leaf.cell in self.cells:
            return self.cells[leaf.cell]["pins"].get(pin)
        return self.models[leaf.cell].get(pin)

    def index_nets(self):
        self.drivers = {}
        self.loads = {}
        for bit, (net, direction) in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.find(net), []).append(("port", bit))
        for leaf in self.leaves:
            for pin, nets in leaf.pins.items():
                direction = self.direction(leaf, pin)
                if direction is None:
                    raise NetlistError(f"{leaf.name}: {leaf.cell} has no pin {pin}")
                for net in nets:
                    root = self.find(net)
                    if direction == "output":
                        self.drivers.setdefault(root, []).append((leaf, pin))
                    else:
                        self.loads.setdefault(root, []).append((leaf, pin))
        for bit, constant in self.constants.items():
            self.drivers.setdefault(self.find(constant), []).append(("constant", bit[1:]))

    def net_name(self, net):
        return self.names[net]

    def port_net(self, bit):
        return self.find(self.ports[bit][0])
