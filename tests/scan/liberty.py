import gzip
import itertools
import re

SCAN_ENABLE_PIN = "SE"
SCAN_INPUT_PIN = "SI"


class LibertyError(Exception):
    pass


# boolean expressions of the function, next_state and clocked_on attributes

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for name, constant, other in EXPRESSION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other.strip():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token[0] in ("name", "const") or token[1] in ("!", "(")

    def parse_or():
        left = parse_and()
        while peek()[1] in ("+", "|"):
            take()
            left = ("or", left, parse_and())
        return left

    def parse_and():
        left = parse_xor()
        while peek()[1] in ("*", "&") or starts_operand(peek()):
            if peek()[1] in ("*", "&"):
                take()
            left = ("and", left, parse_xor())
        return left

    def parse_xor():
        left = parse_unary()
        while peek()[1] == "^":
            take()
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        if peek()[1] == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek()[1] == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if value == "(":
            node = parse_or()
            if take()[1] != ")":
                raise LibertyError("unbalanced parenthesis in '%s'" % text)
            return node
        raise LibertyError("cannot read the expression '%s'" % text)

    if not tokens:
        raise LibertyError("empty expression")
    tree = parse_or()
    if position != len(tokens):
        raise LibertyError("cannot read the expression '%s'" % text)
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~" + verilog(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog(tree[1]), operator, verilog(tree[2]))


# The sum of the prime implicants keeps a known result where an unused input
# is unknown (ENA | SE with SE high), which a sum of minterms would not.
def prime_sum(names, ones, free=()):
    ones = {tuple(str(bit) for bit in bits) for bits in ones}
    terms = ones | {tuple(str(bit) for bit in bits) for bits in free}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(terms), 2):
            differ = [index for index in range(len(names)) if first[index] != second[index]]
            if len(differ) == 1 and "-" not in (first[differ[0]], second[differ[0]]):
                term = list(first)
                term[differ[0]] = "-"
                merged.add(tuple(term))
                used.update((first, second))
        primes |= terms - used
        terms = merged

    def covers(term, bits):
        return all(want in ("-", bit) for want, bit in zip(term, bits))

    tree = None
    for term in sorted(primes):
        if not any(covers(term, bits) for bits in ones):
            continue
        product = None
        for name, bit in zip(names, term):
            if bit == "-":
                continue
            literal = ("var", name) if bit == "1" else ("not", ("var", name))
            product = literal if product is None else ("and", product, literal)
        product = product or ("const", 1)
        tree = product if tree is None else ("or", tree, product)
    return tree or ("const", 0)


# reading the library

GROUP_OR_ATTRIBUTE = re.compile(
    r"\b(cell|pin|bus|ff|latch|statetable|type)\s*\(\s*([^)]*?)\s*\)\s*\{"
    r"|\b(direction|function|state_function|next_state|clocked_on|enable|data_in"
    r"|clear|preset|table|bus_type|bit_width|bit_from|bit_to"
    r"|clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_out_pin|clock_gate_test_pin)"
    r"\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;\n]*)\s*;?",
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.flops = []
        self.latches = []
        self.tables = []
        self.clock_gate = None

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.width = None
        self.msb = None
        self.lsb = None
        self.bus_type = None
        self.clock_gate_clock = False
        self.clock_gate_out = False
        self.clock_gate_test = False

    def bits(self):
        if self.width is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return ["%s[%d]" % (self.name, index) for index in range(self.msb, self.lsb + step, step)]


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace("\\\n", " ").replace("\\", " ").strip()


def read_library_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise LibertyError("cannot read %s: %s" % (path, error))


def cell_spans(text):
    starts = [(match.start(), match.group(1)) for match in
              re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, start, end


def read_cell(name, body, types):
    cell = Cell(name)
    stack = []
    depth = 0
    group_depths = []
    position = 0
    for match in GROUP_OR_ATTRIBUTE.finditer(body):
        segment = body[position:match.start()]
        position = match.end()
        depth += segment.count("{") - segment.count("}")
        while group_depths and depth <= group_depths[-1]:
            group_depths.pop()
            stack.pop()
        group, argument, attribute, value = match.groups()
        if group:
            depth += 1
            if group in ("pin", "bus"):
                pin_name = argument.strip('"')
                if stack and stack[-1][0] == "bus":
                    item = None
                else:
                    item = cell.pins.setdefault(pin_name, Pin(pin_name))
            elif group == "ff":
                item = {"state": [part.strip() for part in argument.split(",")]}
                cell.flops.append(item)
            elif group == "latch":
                item = {"state": [part.strip() for part in argument.split(",")]}
                cell.latches.append(item)
            elif group == "statetable":
                names = [unquote(part).split() for part in argument.split(",")]
                item = {"inputs": names[0], "states": names[1] if len(names) > 1 else []}
                cell.tables.append(item)
            else:
                item = None
            stack.append((group, item))
            group_depths.append(depth - 1)
            continue
        value = unquote(value)
        group, item = stack[-1] if stack else (None, None)
        if group == "cell" and attribute == "clock_gating_integrated_cell":
            cell.clock_gate = value
        if item is None:
            continue
        if group in ("pin", "bus"):
            if attribute == "direction":
                item.direction = value
            elif attribute in ("function", "state_function"):
                item.function = parse_expression(value)
            elif attribute == "bus_type":
                item.bus_type = value
            elif attribute == "clock_gate_clock_pin":
                item.clock_gate_clock = value == "true"
            elif attribute == "clock_gate_out_pin":
                item.clock_gate_out = value == "true"
            elif attribute == "clock_gate_test_pin":
                item.clock_gate_test = value == "true"
        elif attribute in ("next_state", "clocked_on", "enable", "data_in", "clear", "preset", "table"):
            item[attribute] = value
    for pin in cell.pins.values():
        if pin.bus_type is not None:
            if pin.bus_type not in types:
                raise LibertyError("%s: pin %s has the unknown bus type %s" % (name, pin.name, pin.bus_type))
            pin.width, pin.msb, pin.lsb = types[pin.bus_type]
    return cell


def read_types(text):
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        try:
            types[match.group(1)] = (int(fields["bit_width"]), int(fields["bit_from"]), int(fields["bit_to"]))
        except (KeyError, ValueError):
            raise LibertyError("cannot read the bus type %s" % match.group(1))
    return types


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_library_text(path)
        types = read_types(text)
        for name, start, end in cell_spans(text):
            if name in wanted and name not in cells:
                cells[name] = read_cell(name, text[start:end], types)
    return cells


# what a cell does in a scan chain or a clock path

class Role:
    def __init__(self, kind, output=None, data=None, inverting=False, clock=None, network=None):
        self.kind = kind
        self.output = output
        self.data = data
        self.inverting = inverting
        self.clock = clock
        # the inputs through which the cell takes part in shifting
        self.network = network


def state_values(flop, next_value):
    names = flop["state"]
    values = {names[0]: next_value}
    if len(names) > 1 and names[1]:
        values[names[1]] = 1 - next_value
    return values


def scan_flop_role(cell):
    flop = cell.flops[0]
    next_state = parse_expression(flop["next_state"])
    clock = parse_expression(flop["clocked_on"])
    if clock[0] != "var":
        raise LibertyError("%s is clocked on '%s', not on a pin" % (cell.name, flop["clocked_on"]))
    others = sorted(variables(next_state) - {SCAN_ENABLE_PIN, SCAN_INPUT_PIN})
    outputs = [pin for pin in cell.outputs() if pin.function is not None]
    if len(outputs) != 1:
        raise LibertyError("%s has %d outputs, a scan flop needs one" % (cell.name, len(outputs)))
    output = outputs[0]
    shifted = []
    for scan_input in (0, 1):
        seen = set()
        for bits in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, bits))
            values.update({SCAN_ENABLE_PIN: 1, SCAN_INPUT_PIN: scan_input})
            state = evaluate(next_state, values)
            seen.add(evaluate(output.function, state_values(flop, state)))
        if len(seen) != 1:
            raise LibertyError("%s: with %s high the output still depends on %s"
                               % (cell.name, SCAN_ENABLE_PIN, ", ".join(others)))
        shifted.append(seen.pop())
    if shifted[0] == shifted[1]:
        raise LibertyError("%s: with %s high the output does not follow %s"
                           % (cell.name, SCAN_ENABLE_PIN, SCAN_INPUT_PIN))
    return Role("scan_flop", output=output.name, data=SCAN_INPUT_PIN, inverting=shifted[0] == 1,
                clock=clock[1], network=[clock[1], SCAN_ENABLE_PIN, SCAN_INPUT_PIN])


def role_of(cell):
    if cell.clock_gate is not None:
        clocks = [pin.name for pin in cell.pins.values() if pin.clock_gate_clock]
        outs = [pin.name for pin in cell.pins.values() if pin.clock_gate_out]
        tests = [pin.name for pin in cell.pins.values() if pin.clock_gate_test]
        if len(clocks) != 1 or len(outs) != 1:
            raise LibertyError("%s: clock gate without one clock and one gated clock pin" % cell.name)
        return Role("clock_gate", output=outs[0], data=clocks[0], clock=clocks[0], network=clocks + tests)
    inputs = [bit for pin in cell.inputs() for bit in pin.bits()]
    if cell.flops:
        pins = set(cell.pins)
        if SCAN_ENABLE_PIN in pins and SCAN_INPUT_PIN in pins:
            return scan_flop_role(cell)
        clock = parse_expression(cell.flops[0]["clocked_on"])
        clock = clock[1] if clock[0] == "var" else None
        return Role("flop", clock=clock, network=[clock] if clock else inputs)
    if cell.latches or cell.tables:
        return Role("latch", network=inputs)
    outputs = cell.outputs()
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0].function is not None:
        function = outputs[0].function
        name = inputs[0]
        if function == ("var", name):
            return Role("buffer", output=outputs[0].name, data=name, network=inputs)
        if function == ("not", ("var", name)):
            return Role("inverter", output=outputs[0].name, data=name, inverting=True, network=inputs)
    return Role("logic", network=inputs)


# simulation models

def statetable_process(cell, table):
    if len(table["states"]) != 1:
        raise LibertyError("%s: a statetable with %d state variables" % (cell.name, len(table["states"])))
    state = table["states"][0]
    inputs = table["inputs"]
    rows = [row.strip() for row in table.get("table", "").split(",") if row.strip()]
    holding = []
    ones = []
    zeros = []
    for row in rows:
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(inputs):
            raise LibertyError("%s: cannot read the statetable row '%s'" % (cell.name, row))
        condition, current, result = parts
        if current != ["-"] or len(result) != 1:
            raise LibertyError("%s: the statetable row '%s' reads the state" % (cell.name, row))
        choices = [(0,) if value == "L" else (1,) if value == "H" else (0, 1) if value == "-" else None
                   for value in condition]
        if None in choices:
            raise LibertyError("%s: cannot read the statetable row '%s'" % (cell.name, row))
        target = {"L": zeros, "H": ones, "N": holding}.get(result[0])
        if target is None:
            raise LibertyError("%s: cannot read the statetable row '%s'" % (cell.name, row))
        target.extend(itertools.product(*choices))
    covered = set(holding) | set(ones) | set(zeros)
    if len(covered) != 2 ** len(inputs) or len(covered) != len(holding) + len(ones) + len(zeros):
        raise LibertyError("%s: the statetable does not cover every input once" % cell.name)
    enable = prime_sum(inputs, [bits for bits in covered if bits not in holding])
    data = prime_sum(inputs, ones, holding)
    return ["  reg %s;" % state,
            "  always @(*) if (%s) %s <= %s;" % (verilog(enable), state, verilog(data))]


def evaluate_unknown(tree, values):
    names = [name for name, value in values.items() if value is None]
    seen = set()
    for bits in itertools.product((0, 1), repeat=len(names)):
        known = dict(values)
        known.update(zip(names, bits))
        seen.add(evaluate(tree, known))
    return seen.pop() if len(seen) == 1 else None


SYMBOLS = {0: "0", 1: "1", None: "x"}

# An unknown input leaves the output known wherever the function allows,
# which the operators of an expression would not.
def combinational_table(name, output, function):
    names = sorted(variables(function))
    lines = ["primitive %s (%s);" % (name, ", ".join([output] + names)),
             "  output %s;" % output,
             "  input %s;" % ", ".join(names),
             "  table"]
    for values in itertools.product((0, 1, None), repeat=len(names)):
        result = evaluate_unknown(function, dict(zip(names, values)))
        lines.append("    %s : %s;" % (" ".join(SYMBOLS[value] for value in values), SYMBOLS[result]))
    lines += ["  endtable", "endprimitive"]
    return names, "\n".join(lines) + "\n"


# An edge that may not have happened (0x, x1) keeps the state only where the
# next state equals it.
def flop_table(name, output, clock, rising, function):
    names = sorted(variables(function) - {clock})
    lines = ["primitive %s (%s);" % (name, ", ".join([output, clock] + names)),
             "  output %s;" % output,
             "  reg %s;" % output,
             "  input %s;" % ", ".join([clock] + names),
             "  table"]
    edge, maybe = ("(01)", ("(0x)", "(x1)")) if rising else ("(10)", ("(1x)", "(x0)"))
    for values in itertools.product((0, 1, None), repeat=len(names)):
        inputs = " ".join(SYMBOLS[value] for value in values)
        result = evaluate_unknown(function, dict(zip(names, values)))
        lines.append("    %s %s : ? : %s;" % (edge, inputs, SYMBOLS[result]))
        for current in (0, 1, None):
            kept = "-" if result is not None and result == current else "x"
            for partial in maybe:
                lines.append("    %s %s : %s : %s;" % (partial, inputs, SYMBOLS[current], kept))
    others = " ".join("?" for _ in names)
    for still in (("(?0)", "(1?)") if rising else ("(?1)", "(0?)")):
        lines.append("    %s %s : ? : -;" % (still, others))
    for index in range(len(names)):
        change = ["?"] * len(names)
        change[index] = "*"
        lines.append("    ? %s : ? : -;" % " ".join(change))
    lines += ["  endtable", "endprimitive"]
    return [clock] + names, "\n".join(lines) + "\n"


def flop_output(flop, pin):
    state, state_n = (flop["state"] + [""])[:2]
    if pin.function in (("var", state), ("not", ("var", state_n))):
        return False
    if pin.function in (("not", ("var", state)), ("var", state_n)):
        return True
    return None


def flop_tables(cell, outputs):
    if len(cell.flops) != 1 or cell.latches or cell.tables:
        return None
    flop = cell.flops[0]
    if "clear" in flop or "preset" in flop:
        raise LibertyError("%s: no model for an asynchronous clear or preset" % cell.name)
    clock = parse_expression(flop["clocked_on"])
    if clock[0] == "var":
        clock_name, rising = clock[1], True
    elif clock[0] == "not" and clock[1][0] == "var":
        clock_name, rising = clock[1][1], False
    else:
        return None
    next_state = parse_expression(flop["next_state"])
    tables = []
    for pin in outputs:
        inverted = flop_output(flop, pin)
        if inverted is None:
            return None
        function = ("not", next_state) if inverted else next_state
        name = "%s_%s_state" % (cell.name, pin.name)
        names, text = flop_table(name, pin.name, clock_name, rising, function)
        # one picosecond, so that every flop samples before any flop changes
        tables.append((pin, text, "  %s #1 state_%s (%s);" % (name, pin.name, ", ".join([pin.name] + names))))
    return tables


def module_head(cell, name):
    ports = sorted(pin_name for pin_name, pin in cell.pins.items() if pin.direction != "internal")
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for pin_name in ports:
        pin = cell.pins[pin_name]
        if pin.direction not in ("input", "output"):
            raise LibertyError("%s: pin %s has direction %s" % (cell.name, pin_name, pin.direction))
        width = "" if pin.width is None else "[%d:%d] " % (pin.msb, pin.lsb)
        lines.append("  %s %s%s;" % (pin.direction, width, pin_name))
    return ports, lines


def model(cell):
    primitives = []
    ports, lines = module_head(cell, cell.name)
    outputs = [cell.pins[name] for name in ports if cell.pins[name].direction == "output"]
    inputs = {pin.name for pin in cell.inputs() if pin.width is None}
    states = {name for group in cell.flops + cell.latches for name in group["state"]}
    states |= {name for table in cell.tables for name in table["states"]}
    stateful = [pin for pin in outputs if pin.function is not None and variables(pin.function) & states]
    tables = flop_tables(cell, stateful) if stateful else []
    behavioural = []
    if tables is None:
        tables = []
        behavioural = stateful
        lines.extend(state_processes(cell))
    for pin, text, line in tables:
        primitives.append(text)
        lines.append(line)
    tabled = [pin for pin, _, _ in tables]
    for pin in outputs:
        if pin in tabled:
            continue
        if pin.function is None:
            # a macro's outputs: no scan path runs through them
            lines.append("  assign %s = {%d{1'bx}};" % (pin.name, pin.width or 1))
        elif pin not in behavioural and variables(pin.function) and variables(pin.function) <= inputs:
            name = "%s_%s_table" % (cell.name, pin.name)
            names, text = combinational_table(name, pin.name, pin.function)
            primitives.append(text)
            lines.append("  %s table_%s (%s);" % (name, pin.name, ", ".join([pin.name] + names)))
        else:
            lines.append("  assign %s = %s;" % (pin.name, verilog(pin.function)))
    lines.append("endmodule")
    return "".join(primitives) + "\n".join(lines) + "\n"


def state_processes(cell):
    lines = []
    for index, flop in enumerate(cell.flops):
        if "clear" in flop or "preset" in flop:
            raise LibertyError("%s: no model for an asynchronous clear or preset" % cell.name)
        state, state_n = (flop["state"] + [""])[:2]
        clock = "clock_%d" % index
        lines.append("  wire %s = %s;" % (clock, verilog(parse_expression(flop["clocked_on"]))))
        lines.append("  reg %s;" % state)
        lines.append("  always @(posedge %s) %s <= #1 %s;"
                     % (clock, state, verilog(parse_expression(flop["next_state"]))))
        if state_n:
            lines.append("  wire %s = ~%s;" % (state_n, state))
    for latch in cell.latches:
        if "clear" in latch or "preset" in latch:
            raise LibertyError("%s: no model for an asynchronous clear or preset" % cell.name)
        state, state_n = (latch["state"] + [""])[:2]
        lines.append("  reg %s;" % state)
        lines.append("  always @(*) if (%s) %s <= %s;"
                     % (verilog(parse_expression(latch["enable"])), state,
                        verilog(parse_expression(latch["data_in"]))))
        if state_n:
            lines.append("  wire %s = ~%s;" % (state_n, state))
    for table in cell.tables:
        lines.extend(statetable_process(cell, table))
    return lines


# a cell whose outputs reach only functional inputs while shifting
def held_model(cell, name):
    ports, lines = module_head(cell, name)
    for pin_name in ports:
        pin = cell.pins[pin_name]
        if pin.direction == "output":
            lines.append("  assign %s = {%d{1'bx}};" % (pin_name, pin.width or 1))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
