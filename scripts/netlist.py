import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[()\[\]{},.;:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    found = []
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            found.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return found


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(("x" * 4 if d == "x" else "z" * 4 if d == "z" else format(int(d, 16), "04b")) for d in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["const" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_width(self, name):
        return len(self.bits(name))


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", -1)

    def take(self, value=None, kind=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.source}: unexpected end of file")
        if (value is not None and item[1] != value) or (kind is not None and item[0] != kind):
            raise NetlistError(f"{self.source}:{item[2]}: expected {value or kind}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def error(self, what):
        item = self.peek()
        raise NetlistError(f"{self.source}:{item[2]}: {what} at {item[1]!r}")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.error("expected module")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name"))
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take(kind="name"))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.error("unexpected statement")

    def declaration(self, module):
        keyword = self.take()
        if self.peek()[1] == "wire":
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")
            if bounds:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        item = self.peek()
        if item[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if item[0] == "constant":
            self.take()
            return constant_bits(item[1])
        if item[0] == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take(kind="number"))
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take(kind="number"))
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{i}]" for i in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            return module.bits(name)
        self.error("unexpected expression")

    def assign(self, module):
        self.take("assign")
        while True:
            target = self.expression(module)
            self.take("=")
            value = self.expression(module)
            if len(target) != len(value):
                self.error("assign of unequal widths")
            module.assigns.append((target, value))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take(kind="name")
        if self.peek()[1] == "#":
            self.error("parameterized instance")
        name = self.take(kind="name")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    return Parser(tokens(text, path), path).modules()


PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[,;)]?", re.M)


def read_model_ports(path):
    with open(path) as stream:
        return model_ports(stream.read())


def model_ports(text):
    """port directions and widths of simulation models in ANSI or plain style"""
    ports = {}
    for match in re.finditer(r"^(?:module|primitive)\s+(\w+).*?^end(?:module|primitive)", text, re.S | re.M):
        body = match.group(0)
        found = {}
        for port in PORT.finditer(body):
            direction, msb, lsb, name = port.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            found[name] = (direction, width)
        for port in re.finditer(r"^\s*(input|output)\s+([\w\s,]+);", body, re.M):
            for name in port.group(2).split(","):
                name = name.strip()
                if name and name not in ("logic", "wire", "reg"):
                    found.setdefault(name, (port.group(1), 1))
        ports[match.group(1)] = found
    return ports


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "
