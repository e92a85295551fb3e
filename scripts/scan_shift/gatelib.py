import glob
import gzip
import os
import re


class CheckError(Exception):
    pass


# NETLIST READER

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    """Bits of a sized literal, most significant first."""
    if "'" not in literal:
        value = int(literal)
        return ["1'b1" if value >> i & 1 else "1'b0" for i in range(31, -1, -1)]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        value = int(digits)
        bits = ["1" if value >> i & 1 else "0" for i in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend((digit if digit != "?" else "z") * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
        pad = bits[0] if bits and bits[0] in "xz" else "0"
        bits = ([pad] * max(0, width - len(bits)) + bits)[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> direction
        self.ranges = {}       # name -> (msb, lsb) or None
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (lhs bit, rhs bit)

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        bits = []
        for name in self.port_order:
            if direction is None or self.ports[name] == direction:
                bits.extend(self.bits_of(name))
        return bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected '{expected}' but found '{value}' "
                             f"near token {self.position}")
        self.position += 1
        return value

    def name(self):
        kind, value = self.tokens[self.position]
        if kind != "name":
            raise CheckError(f"{self.path}: expected a name but found '{value}'")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def span(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        """Bits of a connection or assign operand, most significant first."""
        value = self.peek()
        if value == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits = bits + self.expression(module)
            self.take("}")
            return bits
        if self.tokens[self.position][0] == "number":
            return constant_bits(self.take())
        base = self.name()
        if self.peek() != "[":
            return module.bits_of(base)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{base}[{i}]" for i in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{base}[{msb}]"]

    def declaration(self, module, keyword):
        span = self.span()
        while True:
            name = self.name()
            if keyword in DIRECTIONS:
                module.ports[name] = keyword
                if name not in module.port_order:
                    module.port_order.append(name)
            module.ranges.setdefault(name, span)
            if span is not None:
                module.ranges[name] = span
            if self.peek() == ",":
                self.take(",")
                if self.peek() in DIRECTIONS + ("wire",):
                    return
                continue
            return

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            if self.peek() in DIRECTIONS:
                keyword = self.take()
                if self.peek() == "wire":
                    self.take()
                self.declaration(module, keyword)
                continue
            module.port_order.append(self.name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()
            if keyword is None:
                raise CheckError(f"{self.path}: module {module.name} has no endmodule")
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in DIRECTIONS or keyword in ("wire", "tri", "supply0", "supply1"):
                self.take()
                if self.peek() == "wire":
                    self.take()
                self.declaration(module, keyword)
                self.take(";")
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(right) < len(left):
                        right = ["1'b0"] * (len(left) - len(right)) + right
                    module.assigns.extend(zip(left, right[-len(left):]))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                self.instance(module)

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on instance of {cell} are not supported")
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise CheckError(f"{self.path}: instance {name} of {cell} uses positional connections")
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_netlist(path, top):
    """Top module of a flat structural netlist, with assigns merged into nets."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek() is not None:
        keyword = parser.take()
        if keyword != "module":
            raise CheckError(f"{path}: expected 'module' but found '{keyword}'")
        module = parser.module()
        modules[module.name] = module
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    module = modules[top]
    for cell, name, _ in module.instances:
        if cell in modules:
            raise CheckError(f"{path}: {top} is not flat, instance {name} is module {cell}")
    return module


class Nets:
    """Connectivity of a flat module: one canonical name per electrical net."""

    def __init__(self, module, cells):
        self.module = module
        self.port_names = set(module.port_bits())
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.sinks = {}
        self.drivers = {}
        self.pins = {}
        for bit in module.port_bits("input"):
            self.drivers.setdefault(self.find(bit), []).append(("port", bit))
        for bit in module.port_bits("output"):
            self.sinks.setdefault(self.find(bit), []).append(("port", bit))
        for cell, name, connections in module.instances:
            directions = cells.directions(cell)
            pins = {}
            for pin, bits in connections.items():
                if pin not in directions:
                    raise CheckError(f"instance {name} of {cell} has no pin {pin}")
                nets = [self.find(bit) for bit in bits]
                pins[pin] = nets
                table = self.drivers if directions[pin] == "output" else self.sinks
                for net in nets:
                    table.setdefault(net, []).append((name, pin))
            self.pins[name] = (cell, pins)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            bit, self.parent[bit] = self.parent[bit], root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # Constants and ports name the merged net.
        if left.startswith("1'b") or (left in self.port_names and not right.startswith("1'b")):
            left, right = right, left
        self.parent[left] = right

    def net(self, instance, pin):
        nets = self.pins[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# LIBERTY READER

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced braces in Liberty text")


GROUP = re.compile(r'([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{')
ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;')


def groups(body):
    """Top-level groups of a Liberty body: (kind, arguments, body)."""
    found = []
    position = 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            return found
        end = matching_brace(body, match.end() - 1)
        arguments = [part.strip().strip('"') for part in match.group(2).split(",")]
        found.append((match.group(1), arguments, body[match.end():end]))
        position = end + 1


def attributes(body):
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    values = {}
    for match in ATTRIBUTE.finditer("".join(flat)):
        values[match.group(1)] = match.group(2).strip('"').replace("\\\n", " ")
    return values


def parse_function(text):
    """Liberty Boolean expression to a tuple tree."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise CheckError(f"cannot read function {text!r}")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"         # comb, ff, latch, macro, empty
        self.pins = {}             # name -> direction
        self.functions = {}        # output pin -> tree
        self.state = None          # (variable, complement variable)
        self.sequential = {}       # attribute -> tree
        self.order = []

    def inputs(self):
        return [pin for pin in self.order if self.pins[pin] == "input"]

    def outputs(self):
        return [pin for pin in self.order if self.pins[pin] == "output"]

    def follower(self):
        """+1 for a buffer, -1 for an inverter, None for anything else."""
        if self.kind != "comb" or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        tree = self.functions.get(self.outputs()[0])
        source = ("var", self.inputs()[0])
        if tree == source:
            return 1
        if tree == ("not", source):
            return -1
        return None

    def clock_pin(self):
        """Clock or enable pin and the level or edge it acts on (1 high/rising, 0 low/falling)."""
        tree = self.sequential["clocked_on" if self.kind == "ff" else "enable"]
        if tree[0] == "var":
            return tree[1], 1
        if tree[0] == "not" and tree[1][0] == "var":
            return tree[1][1], 0
        raise CheckError(f"{self.name}: clock {tree} is not a single pin")

    def output_sense(self, stored):
        """Output pin and its value for a given stored state."""
        outputs = self.outputs()
        if len(outputs) != 1:
            raise CheckError(f"{self.name}: expected one output")
        variable, complement = self.state
        value = evaluate(self.functions[outputs[0]], {variable: stored, complement: 1 - stored})
        return outputs[0], value

    def write(self):
        lines = [f"module {self.name} ({', '.join(self.order)});"]
        for pin in self.order:
            lines.append(f"  {self.pins[pin]} {pin};")
        if self.kind in ("ff", "latch"):
            variable, complement = self.state
            lines.append(f"  reg {variable};")
            lines.append(f"  wire {complement} = ~{variable};")
            clear = self.sequential.get("clear")
            preset = self.sequential.get("preset")
            both = self.sequential.get("clear_preset_var1", ("const", "x"))
            if clear:
                lines.append(f"  wire clear_active = {verilog(clear)};")
            if preset:
                lines.append(f"  wire preset_active = {verilog(preset)};")
            asynchronous = []
            if clear and preset:
                asynchronous.append(f"if (clear_active && preset_active) {variable} <= 1'b{both[1]};")
            if clear:
                asynchronous.append(f"if (clear_active) {variable} <= 1'b0;")
            if preset:
                asynchronous.append(f"if (preset_active) {variable} <= 1'b1;")
            if self.kind == "ff":
                clock, edge = self.clock_pin()
                events = [("posedge " if edge else "negedge ") + clock]
                events += ["posedge clear_active"] if clear else []
                events += ["posedge preset_active"] if preset else []
                data = verilog(self.sequential["next_state"])
                body = " else ".join(asynchronous + [f"{variable} <= {data};"])
                lines.append(f"  always @({' or '.join(events)}) {body}")
            else:
                enable = verilog(self.sequential["enable"])
                data = verilog(self.sequential["data_in"])
                # An unknown enable makes the state unknown unless it already
                # equals the data, as a real latch would.
                body = " else ".join(asynchronous + [
                    f"if (({enable}) === 1'b1) {variable} <= {data};",
                    f"if (({enable}) !== 1'b0 && {variable} !== ({data})) {variable} <= 1'bx;"])
                lines.append(f"  always @* {body}")
        for pin, tree in self.functions.items():
            lines.append(f"  assign {pin} = {verilog(tree)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def read_cell(name, body):
    cell = Cell(name)
    for kind, arguments, inner in groups(body):
        if kind == "pin":
            values = attributes(inner)
            direction = values.get("direction")
            if direction == "internal":
                continue
            if direction not in ("input", "output"):
                raise CheckError(f"{name}: pin {arguments[0]} has direction {direction}")
            pin = arguments[0]
            cell.pins[pin] = direction
            cell.order.append(pin)
            if direction == "output":
                if "state_function" in values or "function" not in values:
                    raise CheckError(f"{name}: output {pin} has no plain function")
                cell.functions[pin] = parse_function(values["function"])
        elif kind == "bus":
            raise CheckError(f"{name}: bus pins are not supported")
        elif kind in ("ff", "latch"):
            cell.kind = kind
            cell.state = (arguments[0], arguments[1])
            values = attributes(inner)
            for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                if key in values:
                    cell.sequential[key] = parse_function(values[key])
            if "clear_preset_var1" in values:
                level = {"L": 0, "H": 1}.get(values["clear_preset_var1"], "x")
                cell.sequential["clear_preset_var1"] = ("const", level)
        elif kind in ("statetable", "ff_bank", "latch_bank"):
            raise CheckError(f"{name}: {kind} cells are not supported")
    if not cell.pins:
        cell.kind = "empty"
    cell.order = cell.outputs() + cell.inputs()
    return cell


MACRO_PORT = re.compile(r"\b(input|output)\s+(?:reg\s+|wire\s+)?(\[[^\]]*\]\s*)?(\w+)")


class CellLibrary:
    """Cells of one netlist: ASAP7 standard cells from Liberty, macros from behavioural models."""

    def __init__(self, names, lib_dir, macro_dir, unconnected=()):
        self.cells = {}
        self.macro_files = {}
        for path in sorted(glob.glob(os.path.join(macro_dir, "*.v")) + glob.glob(os.path.join(macro_dir, "*.sv"))):
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"\bmodule\s+(\w+)", text):
                self.macro_files[match.group(1)] = path
        wanted = {}
        missing = []
        for name in sorted(names):
            if name in self.macro_files:
                self.cells[name] = self.read_macro(name)
                continue
            match = re.search(r"_ASAP7_75t_(SRAM|SL|L|R)$", name)
            if match:
                wanted.setdefault(VT_NAMES[match.group(1)], set()).add(name)
            else:
                missing.append(name)
        for vt, cells in sorted(wanted.items()):
            paths = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")))
            if not paths:
                raise CheckError(f"no {vt} TT Liberty files in {lib_dir}")
            for path in paths:
                if not cells - set(self.cells):
                    break
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as handle:
                    text = handle.read()
                for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
                    if match.group(1) in cells and match.group(1) not in self.cells:
                        end = matching_brace(text, match.end() - 1)
                        self.cells[match.group(1)] = read_cell(match.group(1), text[match.end():end])
            missing.extend(sorted(cells - set(self.cells)))
        # Physical-only cells (tap, fill, decap) have no Liberty view and no
        # signal pins; they get empty models.
        for name in list(missing):
            if name in unconnected:
                self.cells[name] = Cell(name)
                self.cells[name].kind = "empty"
                missing.remove(name)
        if missing:
            raise CheckError("no model for cells: " + ", ".join(missing))

    def read_macro(self, name):
        with open(self.macro_files[name]) as handle:
            text = handle.read()
        start = re.search(rf"\bmodule\s+{name}\b", text).start()
        header = text[start:text.index(");", start)]
        cell = Cell(name)
        cell.kind = "macro"
        for match in MACRO_PORT.finditer(header):
            cell.pins[match.group(3)] = match.group(1)
            cell.order.append(match.group(3))
        return cell

    def directions(self, name):
        return self.cells[name].pins

    def write_models(self, path):
        with open(path, "w") as handle:
            handle.write("// Generated by scripts/scan_shift/gatelib.py from the ASAP7 Liberty files.\n")
            handle.write("`timescale 1ps/1ps\n")
            for name in sorted(self.cells):
                cell = self.cells[name]
                if cell.kind != "macro":
                    handle.write(cell.write())
        return sorted({self.macro_files[name] for name, cell in self.cells.items() if cell.kind == "macro"})


def unconnected_cells(module):
    connected = set()
    every = set()
    for cell, _, connections in module.instances:
        every.add(cell)
        if connections:
            connected.add(cell)
    return every - connected
