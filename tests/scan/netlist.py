import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, connections, spans, start):
        self.master = master
        self.name = name
        self.connections = connections
        self.spans = spans
        self.start = start
        self.pins = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = {}

    def port_bits(self, name):
        return bits_of(name, self.ranges.get(name))


def bits_of(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.fullmatch(r"([0-9]*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return ["1'b1" if int(text) else "1'b0"]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "d": None, "h": 4}[base.lower()]
    if per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = "".join(
            digit * per_digit if digit in "xz?" else bin(int(digit, 16))[2:].zfill(per_digit)
            for digit in digits)
    width = int(width) if width else len(value)
    value = value.rjust(width, "0")[-width:]
    return ["1'b%s" % bit for bit in value]


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "word", value[1:]
            self.tokens.append((kind, value, match.start(), match.end()))
        self.index = 0

    def fail(self, message):
        if self.index < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[self.index][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None, len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail("expected '%s', found '%s'" % (expected, token[1]))
        self.index += 1
        return token

    def word(self):
        token = self.take()
        if token[0] != "word":
            self.fail("expected a name, found '%s'" % token[1])
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            self.fail("expected a number, found '%s'" % token[1])
        return int(token[1].replace("_", ""))

    def modules(self):
        modules = []
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.fail("expected 'module', found '%s'" % self.peek()[1])
            modules.append(self.module())
        return modules

    def module(self):
        self.take("module")
        module = Module(self.word(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not read")
                module.ports.append(self.word())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            head = self.peek()
            if head[0] is None:
                self.fail("module %s has no endmodule" % module.name)
            if head[1] in DECLARATIONS:
                self.declaration(module)
            elif head[1] == "assign":
                self.assign(module)
            elif head[0] == "word":
                module.instances.append(self.instance(module))
            else:
                self.fail("cannot read '%s'" % head[1])
        self.take("endmodule")
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError("%s: port %s of %s has no direction" % (self.path, port, module.name))
        return module

    def declaration(self, module):
        kind = self.take()[1]
        span = None
        while self.peek()[1] in ("wire", "signed"):
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.word()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if span is not None or name not in module.ranges:
                module.ranges[name] = span
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                self.fail("assign of %d bits from %d bits" % (len(target), len(source)))
            module.assigns.extend(zip(target, source))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        name = self.word()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return bits_of(name, (msb, lsb))
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        return bits_of(name, module.ranges.get(name))

    def instance(self, module):
        start = self.peek()[2]
        master = self.word()
        if self.peek()[1] == "#":
            self.fail("parameters of instance masters are not read")
        name = self.word()
        self.take("(")
        connections = {}
        spans = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.word()
            opening = self.take("(")[3]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            closing = self.take(")")[2]
            if pin in connections:
                self.fail("%s/%s is connected twice" % (name, pin))
            connections[pin] = bits
            spans[pin] = (opening, closing)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return Instance(master, name, connections, spans, start)


def read_modules(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error))
    return Parser(text, path).modules(), text


# Every instance pin gets its bits, and every net its one driver: an output
# pin of an instance, an input port or an assign.
def bind(module, cells, modules):
    drivers = {}

    def drive(net, driver):
        if net.startswith("1'b"):
            raise NetlistError("%s: %s drives the constant %s" % (module.name, describe(driver), net))
        if net in drivers:
            raise NetlistError("%s: net %s has two drivers, %s and %s"
                               % (module.name, net, describe(drivers[net]), describe(driver)))
        drivers[net] = driver

    for port in module.ports:
        if module.directions[port] == "input":
            for bit in module.port_bits(port):
                drive(bit, ("port", bit))
    for target, source in module.assigns:
        drive(target, ("assign", source))
    for instance in module.instances:
        if instance.master in cells:
            pins = {name: (pin.direction, pin.bits()) for name, pin in cells[instance.master].pins.items()
                    if pin.direction in ("input", "output")}
        elif instance.master in modules:
            sub = modules[instance.master]
            pins = {name: (sub.directions[name], sub.port_bits(name)) for name in sub.ports}
        else:
            raise NetlistError("%s: instance %s of %s, which neither the Liberty nor a netlist defines"
                               % (module.name, instance.name, instance.master))
        for pin, bits in instance.connections.items():
            if pin not in pins:
                raise NetlistError("%s: %s has no pin %s" % (module.name, instance.master, pin))
            direction, pin_bits = pins[pin]
            if not bits:
                continue
            if len(bits) != len(pin_bits):
                raise NetlistError("%s: %s/%s takes %d bits, not %d"
                                   % (module.name, instance.name, pin, len(pin_bits), len(bits)))
            for pin_bit, net in zip(pin_bits, bits):
                instance.pins[pin_bit] = net
                if direction == "output":
                    drive(net, ("pin", instance, pin_bit))
                elif direction == "inout":
                    raise NetlistError("%s: %s/%s is an inout" % (module.name, instance.name, pin_bit))
    module.drivers = drivers


def describe(driver):
    if driver[0] == "port":
        return "port %s" % driver[1]
    if driver[0] == "assign":
        return "an assign from %s" % driver[1]
    return "%s/%s (%s)" % (driver[1].name, driver[2], driver[1].master)


# how a net is written in the module: a bit of a declared vector, or a name
def net_text(module, net):
    if net.startswith("1'b"):
        return net
    base, _, index = net.partition("[")
    if index and module.ranges.get(base) is not None:
        return net
    return "\\%s " % net
