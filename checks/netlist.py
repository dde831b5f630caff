import gzip
import hashlib
import os
import pickle
import re
from collections import defaultdict

# LIBERTY
# Only what the checks need is read: pin directions and functions, the state
# of flops and latches, and integrated clock gates. The kit writes one
# attribute a line, so the reader tracks groups by their braces.


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}                # pin -> direction
        self.functions = {}           # output pin -> expression
        self.state = None             # ff or latch: dict of its attributes
        self.clock_gate = None        # kind of integrated clock gate
        self.clock_gate_pins = {}     # clock, enable, test, output

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate is not None


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    # Reading the kit takes some ten seconds, so the result is kept where
    # LIBERTY_CACHE points, under the names, sizes and dates of the files.
    folder = os.environ.get("LIBERTY_CACHE")
    if folder:
        stamp = hashlib.sha256(repr([(p, os.path.getsize(p), os.path.getmtime(p)) for p in paths]).encode())
        cached = os.path.join(folder, f"liberty_{stamp.hexdigest()[:16]}.pickle")
        if os.path.exists(cached):
            with open(cached, "rb") as data:
                return pickle.load(data)
    cells = parse_liberty(paths)
    if folder:
        os.makedirs(folder, exist_ok=True)
        with open(cached + ".new", "wb") as data:
            pickle.dump(cells, data)
        os.replace(cached + ".new", cached)
    return cells


def parse_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as text:
            for line in text:
                group = GROUP.match(line)
                if group:
                    kind, argument = group.groups()
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(argument, Cell(argument))
                    elif kind == "pin" and cell and len(stack) == 3:
                        pin = argument
                    elif kind in ("ff", "latch") and cell:
                        names = [n.strip() for n in argument.split(",")]
                        cell.state = {"kind": kind, "state": names[0], "inverse": names[1] if len(names) > 1 else None}
                else:
                    simple = SIMPLE.match(line)
                    if simple and cell:
                        key, value = simple.groups()
                        depth = len(stack)
                        if key == "clock_gating_integrated_cell" and depth == 2:
                            cell.clock_gate = value.strip()
                        elif depth == 3 and stack[-1] == "pin" and pin is not None:
                            if key == "direction":
                                cell.pins[pin] = value.strip()
                            elif key in ("function", "state_function"):
                                cell.functions[pin] = value.strip()
                            elif key == "clock_gate_clock_pin" and value.strip() == "true":
                                cell.clock_gate_pins["clock"] = pin
                            elif key == "clock_gate_enable_pin" and value.strip() == "true":
                                cell.clock_gate_pins["enable"] = pin
                            elif key == "clock_gate_test_pin" and value.strip() == "true":
                                cell.clock_gate_pins["test"] = pin
                            elif key == "clock_gate_out_pin" and value.strip() == "true":
                                cell.clock_gate_pins["output"] = pin
                        elif depth == 3 and stack[-1] in ("ff", "latch") and cell.state is not None:
                            cell.state[key] = value.strip()
                opened = line.count("{") - (1 if group else 0)
                closed = line.count("}")
                for _ in range(max(opened, 0)):
                    stack.append("")
                for _ in range(closed):
                    if stack:
                        left = stack.pop()
                        if left == "cell":
                            cell = None
                        elif left == "pin":
                            pin = None
    # Internal state pins of a clock gate are not ports.
    for cell in cells.values():
        if cell.clock_gate:
            for pin in [p for p, d in cell.pins.items() if d == "internal"]:
                del cell.pins[pin]
    return cells


# BOOLEAN EXPRESSIONS
# Liberty functions as a small tree: ("var", name), ("const", 0|1), ("not", e),
# ("and", [e...]), ("or", [e...]), ("xor", [e...]).

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == ("op", "!"):
            return ("not", primary())
        if token == ("op", "("):
            inner = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
            result = inner
        elif token[0] in ("var", "const"):
            result = token
        else:
            raise ValueError(f"unexpected {token} in function {text!r}")
        while peek() == ("op", "'"):
            take()
            result = ("not", result)
        return result

    def product():
        terms = [primary()]
        while peek() in (("op", "*"), ("op", "&")) or peek()[0] in ("var", "const") or peek() in (("op", "!"), ("op", "(")):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == ("op", "^"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def either():
        terms = [exclusive()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = either()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return tree


def evaluate(tree, values):
    """Three-valued: 0, 1 or None for unknown."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        inner = evaluate(tree[1], values)
        return None if inner is None else 1 - inner
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


def to_verilog(tree):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "var":
        return tree[1]
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    joint = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joint.join(to_verilog(term) for term in tree[1]) + ")"


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


# STRUCTURAL VERILOG
# Nets are handled bit by bit: a scalar by its name, a bus bit as NAME[i].
# Escaped names lose their backslash and closing space. Constants are the
# strings "0", "1", "x" and "z".

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X | re.S)

CONSTANTS = ("0", "1", "x", "z")


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}                # pin -> list of bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}               # name -> (direction, msb, lsb) or (direction, None, None)
        self.wires = {}               # name -> (msb, lsb)
        self.instances = []
        self.assigns = []             # (left bit, right bit)

    def width_of(self, name):
        declared = self.ports.get(name)
        if declared and declared[1] is not None:
            return declared[1], declared[2]
        return self.wires.get(name)

    def bits_of(self, name):
        declared = self.width_of(name)
        if declared is None:
            return [name]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self):
        """Every port bit with its direction."""
        for name in self.port_order:
            direction = self.ports[name][0]
            for bit in self.bits_of(name):
                yield bit, direction


def number_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in range(31, -1, -1)]
    width, rest = text.split("'")
    base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
    digits = rest[1:] if rest[0] not in "sS" else rest[2:]
    width = int(width) if width else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> i) & 1) for i in range(width - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits.lower():
        if digit in "xz?":
            bits.extend(["x" if digit != "z" else "z"] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend(str((value >> i) & 1) for i in range(per_digit - 1, -1, -1))
    if len(bits) >= width:
        return bits[len(bits) - width:]
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    return [fill] * (width - len(bits)) + bits


def tokenize(text):
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


class Parser:
    def __init__(self, text, path):
        self.tokens = list(tokenize(text))
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"{self.path}: expected {expected!r}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                yield self.module()

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, ansi=True)
                    continue
                if kind == "name":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module, value)
            elif value in ("wire", "tri", "supply0", "supply1", "wand", "wor", "reg"):
                self.wire_declaration(module, value)
            elif value == "assign":
                self.assignment(module)
            elif kind == "name":
                self.instance(module, value)
            elif kind == "end":
                raise ValueError(f"{self.path}: module {module.name} never ends")
            else:
                raise ValueError(f"{self.path}: unexpected {value!r} in module {module.name}")

    def declaration(self, module, direction, ansi=False):
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        width = self.range()
        while True:
            name = self.take()[1]
            module.ports[name] = (direction, *(width if width else (None, None)))
            if ansi:
                module.port_order.append(name)
            separator = self.peek()[1]
            if separator == "," and self.peek(1)[1] not in ("input", "output", "inout"):
                self.take(",")
                continue
            if separator in (",", ";"):
                self.take()
            return

    def wire_declaration(self, module, kind):
        width = self.range()
        while True:
            name = self.take()[1]
            if width:
                module.wires[name] = width
            if kind in ("supply0", "supply1"):
                module.assigns.append((name, "0" if kind == "supply0" else "1"))
            if self.take()[1] == ";":
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = (["0"] * len(left) + right)[-len(left):]
            module.assigns.extend(zip(left, right))
            if self.take()[1] == ";":
                return

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            value = self.take()[1]
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.skip_group()
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise ValueError(f"{self.path}: positional connection on {instance.name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return number_bits(value)
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits_of(name)


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open_text(path) as text:
            for module in Parser(text.read(), path).modules():
                modules[module.name] = module
    return modules


# CONNECTIVITY
# One module with its instances as leaves. Assignments join nets, so a net is
# named by the first bit that reached it.


class Connectivity:
    def __init__(self, module, cells, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = defaultdict(list)     # net -> [(instance, pin)]
        self.drivers = defaultdict(list)   # net -> [(instance, pin)]
        self.pin_net = {}                  # (instance name, pin) -> net
        self.driven = defaultdict(list)    # instance -> nets that it drives
        self.instances = {}
        self.unknown_cells = set()
        for instance in module.instances:
            self.instances[instance.name] = instance
            directions = self.directions(instance.cell, cells, modules)
            if directions is None:
                # Taps and fill have no Liberty and no connections.
                if any(instance.pins.values()):
                    self.unknown_cells.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if pin in directions:
                    pin_bits = directions[pin][1] or [pin]
                    direction = directions[pin][0]
                else:
                    raise ValueError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                if len(pin_bits) != len(bits):
                    raise ValueError(f"{instance.name}.{pin}: {len(bits)} bits for a {len(pin_bits)}-bit pin")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    self.pin_net[(instance.name, pin_bit)] = net
                    if direction == "output":
                        self.drivers[net].append((instance.name, pin_bit))
                        self.driven[instance.name].append(net)
                    else:
                        self.loads[net].append((instance.name, pin_bit))
        self.port_of = {}
        for bit, direction in module.port_bits():
            self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    @staticmethod
    def directions(cell, cells, modules):
        if cell in cells:
            return {pin: (direction, None) for pin, direction in cells[cell].pins.items()}
        if cell in modules:
            definition = modules[cell]
            result = {}
            for name in definition.port_order:
                bits = definition.bits_of(name)
                result[name] = (definition.ports[name][0], bits if bits != [name] else None)
            return result
        return None

    def find(self, bit):
        if bit in CONSTANTS:
            return bit
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a == b:
            return
        if a in CONSTANTS:
            a, b = b, a
        self.parent[a] = b

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))
