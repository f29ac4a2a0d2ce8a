"""Reading of flat gate-level netlists and of cell models, for the scan and four-state simulations."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>.)
""", re.VERBOSE | re.DOTALL)

DIRECTION = re.compile(r"\b(input|output|inout)\b")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


class Module:
    """Ports of a module: name -> (direction, msb, lsb), msb None for a scalar."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = []
        self.assigns = []
        self.buses = {}

    def width(self, port):
        _, msb, lsb = self.ports[port]
        return 1 if msb is None else abs(msb - lsb) + 1


def port_declarations(body):
    """Ports declared in a module's text, in ANSI or in the older style."""
    ports = {}
    order = []
    text = strip_comments(body)
    pieces = DIRECTION.split(text)
    for index in range(1, len(pieces), 2):
        direction = pieces[index]
        rest = pieces[index + 1]
        rest = re.split(r";|\)\s*;", rest)[0]
        span = RANGE.search(rest)
        msb, lsb = (int(span.group(1)), int(span.group(2))) if span else (None, None)
        rest = RANGE.sub(" ", rest)
        for item in rest.split(","):
            words = [word for word in item.split() if word not in ("wire", "logic", "reg", "signed", "var", "tri")]
            if not words:
                continue
            name = words[-1].lstrip("\\")
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) and name not in ports:
                ports[name] = (direction, msb, lsb)
                order.append(name)
    return ports, order


def read_models(paths):
    """Port directions of every module in some Verilog files (cell models, macro models, netlists)."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = expand_simple_macros(text)
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[#(;](.*?)\bendmodule\b", text, re.DOTALL):
            name = match.group(1).lstrip("\\")
            module = Module(name)
            module.ports, module.order = port_declarations(match.group(2))
            modules[name] = module
    return modules


def expand_simple_macros(text):
    """Expands the one-argument macros of the project's own cell models, so their modules can be listed."""
    if "`define" not in text:
        return text
    macros = {}
    body_lines = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*`define\s+(\w+)\((\w+)\)\s*(.*)", line)
        if match:
            name, argument, value = match.groups()
            while value.endswith("\\"):
                index += 1
                value = value[:-1] + "\n" + lines[index]
            macros[name] = (argument, value)
        else:
            body_lines.append(line)
        index += 1
    text = "\n".join(body_lines)
    for _ in range(4):
        def expand(match):
            argument, value = macros[match.group(1)]
            return value.replace(f"``{argument}", match.group(2)).replace(argument, match.group(2))
        text = re.sub(r"`(" + "|".join(macros) + r")\((\w+)\)", expand, text)
    return text


class Netlist:
    """A flat structural netlist: one top module of cell instances and assigns."""

    def __init__(self, path, top=None):
        with open(path) as handle:
            text = handle.read()
        self.modules = {}
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.DOTALL):
            module = Module(match.group(1))
            self.parse_body(module, "(" + match.group(2))
            self.modules[module.name] = module
        if top is None:
            top = list(self.modules)[-1]
        self.top = self.modules[top]

    @staticmethod
    def parse_body(module, body):
        module.ports, module.order = port_declarations(body)
        module.buses = {port: (msb, lsb) for port, (_, msb, lsb) in module.ports.items() if msb is not None}
        for match in re.finditer(r"\bwire\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);", body):
            for name in match.group(3).split(","):
                module.buses[name.strip()] = (int(match.group(1)), int(match.group(2)))
        items = list(tokens(body))
        position = 0
        # skip the header up to its closing ");"
        depth = 0
        while position < len(items):
            kind, value = items[position]
            position += 1
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    break
        statement = []
        for kind, value in items[position:]:
            if value == ";":
                Netlist.parse_statement(module, statement)
                statement = []
            else:
                statement.append((kind, value))

    @staticmethod
    def parse_statement(module, statement):
        if not statement:
            return
        first = statement[0][1]
        if first in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            return
        if first == "assign":
            equal = [value for _, value in statement].index("=")
            left = expression(statement[1:equal], module.buses)
            right = expression(statement[equal + 1:], module.buses)
            for target, source in zip(left, right):
                module.assigns.append((target, source))
            return
        cell = statement[0][1].lstrip("\\")
        name = statement[1][1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(statement):
            kind, value = statement[position]
            if value == ".":
                pin = statement[position + 1][1]
                depth = 0
                start = position + 3
                cursor = position + 2
                while True:
                    _, mark = statement[cursor]
                    if mark == "(":
                        depth += 1
                    elif mark == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                pins[pin] = expression(statement[start:cursor], module.buses)
                position = cursor + 1
            else:
                position += 1
        module.instances.append((cell, name, pins))


def expression(items, buses):
    """Bits of a connection, most significant first: net names and constants."""
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if value in ("{", "}", ","):
            position += 1
            continue
        if kind == "number":
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", value)
            if match:
                width = int(match.group(1) or 32)
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
                digits = match.group(3).replace("_", "")
                number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
                bits.extend(f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1))
            else:
                bits.append(value)
            position += 1
            continue
        name = value
        if position + 1 < len(items) and items[position + 1][1] == "[":
            index = items[position + 2][1]
            if position + 3 < len(items) and items[position + 3][1] == ":":
                msb = int(index)
                lsb = int(items[position + 4][1])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{name}[{index}]")
                position += 4
            continue
        if name in buses:
            msb, lsb = buses[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


def write_physical_stubs(levels, models, path):
    """Empty modules for pin-less physical cells (taps), which have no Liberty function."""
    cells = sorted({cell for module in levels for cell, _, pins in module.instances
                    if not pins and cell not in models})
    with open(path, "w") as handle:
        for cell in cells:
            handle.write(f"module {cell};\nendmodule\n")
    return cells
