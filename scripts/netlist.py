"""Structural netlist reader"""

import re
from pathlib import Path

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
                "parameter", "localparam", "defparam", "specify", "endspecify", "timescale"}

ASAP7_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")

# Cells that carry no logic: taps, fill and decap
PHYSICAL_CELLS = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAPx\w*)_ASAP7_75t_\w+$")

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(rf"^(?P<type>{NAME})\s*(?:#\s*\(.*?\)\s*)?(?P<name>{NAME})\s*(?:\[[^\]]*\]\s*)?\((?P<body>.*)\)$",
                       re.S)
CONNECTION = re.compile(rf"\.(?P<pin>{NAME})\s*\(\s*(?P<net>[^()]*?)\s*\)", re.S)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def clean_name(name):
    """Drop the escape and the closing space of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def split_statements(text):
    """Split on semicolons outside escaped identifiers."""
    statements = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index])
            start = index + 1
        index += 1
    tail = text[start:].strip()
    if tail:
        statements.append(tail)
    return statements


def read_netlist(paths):
    """Return {module name: Module} for structural Verilog files."""
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        module = None
        for statement in split_statements(text):
            statement = statement.strip()
            if not statement:
                continue
            while statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if statement.startswith("`"):
                continue
            match = re.match(rf"module\s+({NAME})\s*(?:\((.*)\))?\s*$", statement, re.S)
            if match:
                name = clean_name(match.group(1))
                ports = [clean_name(port.strip()) for port in (match.group(2) or "").split(",") if port.strip()]
                module = Module(name, ports)
                modules[name] = module
                continue
            if module is None:
                raise NetlistError(f"{path}: statement outside a module: {statement[:80]!r}")
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                read_declaration(module, keyword, statement)
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise NetlistError(f"{path}: unparsed statement in {module.name}: {statement[:80]!r}")
            pins = {clean_name(item.group("pin")): item.group("net").strip()
                    for item in CONNECTION.finditer(match.group("body"))}
            module.instances.append(Instance(clean_name(match.group("type")), clean_name(match.group("name")), pins))
    return modules


def read_declaration(module, keyword, statement):
    if keyword == "assign":
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed assign in {module.name}: {statement[:80]!r}")
        module.assigns.append((match.group(1).strip(), match.group(2).strip()))
        return
    if keyword not in ("input", "output", "inout", "wire"):
        return
    match = re.match(rf"{keyword}\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
    if not match:
        raise NetlistError(f"unparsed declaration in {module.name}: {statement[:80]!r}")
    width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
    low = min(int(match.group(1)), int(match.group(2))) if match.group(1) else None
    for name in match.group(3).split(","):
        name = clean_name(name.strip())
        if not name:
            continue
        if keyword != "wire":
            module.directions[name] = keyword
        if keyword != "wire" or low is not None:
            module.widths[name] = (width, low)


def bits(module, expression):
    """Expand a connection into single-bit names, least significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed concatenation in {module.name}: {expression[:80]!r}")
        parts = [part for part in re.split(r",(?![^\[]*\])", expression[1:-1])]
        result = []
        for part in reversed(parts):
            result.extend(bits(module, part))
        return result
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 16 if constant.group(2) == "h" else 2) if not re.search("[xXzZ]", digits) else None
        return [f"1'b{(value >> index) & 1}" if value is not None else "1'bx" for index in range(width)]
    if expression.startswith("\\"):
        return [clean_name(expression)]
    part = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", expression)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = 1 if high >= low else -1
        return [f"{part.group(1)}[{index}]" for index in range(low, high + step, step)]
    if re.match(r"^[A-Za-z_][\w$]*\s*\[\d+\]$", expression):
        return [expression.replace(" ", "")]
    if expression in module.widths and module.widths[expression][1] is not None:
        width, low = module.widths[expression]
        return [f"{expression}[{index}]" for index in range(low, low + width)]
    return [expression]


def port_bits(module, port):
    """Single-bit names of a port of a module, least significant first."""
    width, low = module.widths.get(port, (1, None))
    if low is None:
        return [port]
    return [f"{port}[{index}]" for index in range(low, low + width)]


def classify(cell, modules, blocks):
    """Return 'module', 'block', 'physical', or the ASAP7 flavour of a cell."""
    if cell in modules:
        return "module"
    if cell in blocks:
        return "block"
    if PHYSICAL_CELLS.match(cell):
        return "physical"
    match = ASAP7_CELL.match(cell)
    if match:
        return match.group("flavour")
    return None
