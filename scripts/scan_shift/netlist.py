"""Reader for the structural Verilog that OpenROAD and Yosys write."""

import re

TOKEN = re.compile(
    r"\\(\S+)"                                   # escaped identifier
    r"|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)"     # sized constant
    r"|([A-Za-z_][\w$]*)"                        # identifier
    r"|(\d+)"                                    # number
    r"|([(){}\[\]:;,.=#])"                       # punctuation
    r"|(\S)"
)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb) with msb None for a scalar
        self.port_order = []
        self.vectors = {}     # declared ranges of ports and wires
        self.instances = []   # (master, name, {pin: [net bits, msb first]})
        self.assigns = []     # (left bit, right bit)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, punct, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        elif punct is not None:
            yield ("p", punct)
        else:
            raise ValueError(f"netlist: unexpected character {other!r}")


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            raise ValueError("netlist: unexpected end of file")
        if value is not None and item[1] != value:
            raise ValueError(f"netlist: expected {value!r}, found {item[1]!r} at token {self.position}")
        self.position += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def bits(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            result = []
            while True:
                result.extend(self.bits(module))
                if self.take()[1] == "}":
                    return result
        if value == ")":
            return []
        self.take()
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            raise ValueError(f"netlist: cannot read a net at {value!r}")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        if value in module.vectors:
            msb, lsb = module.vectors[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.take()
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if span:
                        module.vectors[name] = span
                    if value in ("input", "output", "inout"):
                        module.ports[name] = (value, span[0] if span else None, span[1] if span else None)
                    if self.take()[1] == ";":
                        break
                continue
            if value == "assign":
                self.take()
                left = self.bits(module)
                self.take("=")
                right = self.bits(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
                continue
            if kind != "id":
                raise ValueError(f"netlist: unexpected {value!r} in {module.name}")
            master = self.take()[1]
            if self.peek()[1] == "#":
                raise ValueError(f"netlist: parameters on {master} are not handled")
            name = self.take()[1]
            if self.peek()[1] == "[":
                raise ValueError(f"netlist: instance arrays are not handled ({name})")
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = self.bits(module)
                self.take(")")
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            self.take(";")
            module.instances.append((master, name, pins))


def read(path):
    with open(path) as stream:
        parser = Parser(stream.read())
    modules = {}
    while parser.peek()[0] is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_port_directions(path):
    """Port directions of a behavioural SystemVerilog model, by module."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S):
        directions = {}
        direction = None
        for part in match.group(3).split(","):
            words = re.findall(r"\b(input|output|inout)\b|(\w+)\s*$", part.strip())
            for keyword, _ in words:
                if keyword:
                    direction = keyword
            name = re.search(r"(\w+)\s*$", part.strip())
            if name and direction:
                directions[name.group(1)] = direction
        found[match.group(1)] = directions
    return found
