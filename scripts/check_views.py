#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import fnmatch
import gzip
import re
import sys
import tomllib
from bisect import bisect_right
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, port_bits, read_netlist  # noqa: E402

TOLERANCE_PS = 0.05
TOLERANCE_UM = 0.002


class ViewError(Exception):
    pass


class Check:
    def __init__(self):
        self.faults = []

    def say(self, text):
        print(f"check_views: {text}", flush=True)

    def fault(self, text):
        self.faults.append(text)
        print(f"check_views: FAULT {text}", flush=True)


def open_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def expand(name):
    """Split a bus name such as a[3:0] into its bits."""
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{match.group(1)}[{index}]" for index in range(low, high + step, step)]


def base_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def matches(bit, patterns):
    return any(bit == pattern or base_name(bit) == pattern or fnmatch.fnmatchcase(bit, pattern)
               for pattern in patterns)


# Liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", "\n", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}: line {line}: unparsed text {text[position:position + 30]!r}")
        token = match.group(0)
        if not token.isspace():
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    """Return the library group; any text that is no Liberty statement is a fault."""
    tokens = liberty_tokens(open_text(path), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: file ends inside a statement")
        token, line = tokens[position]
        if expected and token != expected:
            raise ViewError(f"{path}: line {line}: unparsed statement, {expected!r} expected before {token!r}")
        position += 1
        return token, line

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    # The kit's libraries end some attributes at the line's end
    def optional_semicolon():
        nonlocal position
        if position < len(tokens) and tokens[position][0] == ";":
            position += 1

    def statements(group, closing):
        nonlocal position
        while True:
            if closing and position < len(tokens) and tokens[position][0] == "}":
                position += 1
                return
            if not closing and position >= len(tokens):
                return
            name, line = take()
            if not re.match(r"^[A-Za-z_][\w.]*$", name):
                raise ViewError(f"{path}: line {line}: unparsed statement at {name!r}")
            token, _ = take()
            if token == ":":
                item, _ = take()
                group.attributes[name] = value(item)
                optional_semicolon()
            elif token == "(":
                args = []
                while tokens[position][0] != ")":
                    item, item_line = take()
                    if item in "{}:;":
                        raise ViewError(f"{path}: line {item_line}: unparsed argument {item!r}")
                    if item != ",":
                        args.append(value(item))
                take(")")
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(name, args, line)
                    group.groups.append(child)
                    statements(child, True)
                else:
                    group.attributes.setdefault(name, args)
                    optional_semicolon()
            else:
                raise ViewError(f"{path}: line {line}: unparsed statement {name} {token}")

    root = Group("file", [], 0)
    statements(root, False)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes:
        raise ViewError(f"{path}: expected exactly one library group")
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


class Table:
    def __init__(self, group, templates, path):
        self.variables = []
        self.indices = []
        template = templates.get(group.name())
        for number in (1, 2, 3):
            index = group.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}")
                                                                 if template else None)
            variable = template.attributes.get(f"variable_{number}") if template else None
            if index is None:
                break
            if variable is None:
                raise ViewError(f"{path}: line {group.line}: table {group.kind} has no variable {number}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        rows = group.attributes.get("values")
        if rows is None:
            raise ViewError(f"{path}: line {group.line}: table {group.kind} has no values")
        self.values = [numbers(row) for row in rows]
        if not self.indices:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise ViewError(f"{path}: line {group.line}: scalar table {group.kind} with several values")
        elif len(self.indices) == 1:
            self.values = [[item] for item in self.values[0]] if len(self.values) == 1 else self.values
            if len(self.values) != len(self.indices[0]):
                raise ViewError(f"{path}: line {group.line}: table {group.kind} does not fit its index")
        elif len(self.indices) == 2:
            if len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1])
                                                                for row in self.values):
                raise ViewError(f"{path}: line {group.line}: table {group.kind} does not fit its index")
        else:
            raise ViewError(f"{path}: line {group.line}: table {group.kind} has more than two indices")

    def lookup(self, point):
        if not self.indices:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(coordinates) == 1:
            return interpolate(self.indices[0], [row[0] for row in self.values], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    fraction = (point - low) / (high - low)
    return values[slot] + fraction * (values[slot + 1] - values[slot])


class LibertyCell:
    def __init__(self, library, cell_name, path):
        self.path = path
        self.templates = {group.name(): group for group in library.children("lu_table_template")}
        cells = [group for group in library.children("cell") if group.name() == cell_name]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell {cell_name}")
        self.cell = cells[0]
        self.time_unit = library.attributes.get("time_unit", "")
        self.pins = {}
        self.pg_pins = {group.name(): group.attributes.get("pg_type", "") for group in self.cell.children("pg_pin")}
        for pin in self.cell.children("pin"):
            for bit in expand(pin.name()):
                self.pins[bit] = pin
        bus_types = {group.name(): group for group in library.children("type")}
        for bus in self.cell.children("bus"):
            own = {bit: pin for pin in bus.children("pin") for bit in expand(pin.name())}
            bus_type = bus_types.get(bus.attributes.get("bus_type", ""))
            if bus_type is None:
                raise ViewError(f"{path}: line {bus.line}: bus {bus.name()} has no bus type")
            high, low = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
            for index in range(min(high, low), max(high, low) + 1):
                bit = f"{bus.name()}[{index}]"
                self.pins[bit] = own.get(bit, bus)

    def direction(self, bit):
        return self.pins[bit].attributes.get("direction", "")

    def arcs(self, bit):
        return self.pins[bit].children("timing")

    def table(self, arc, kind):
        groups = arc.children(kind)
        return Table(groups[0], self.templates, self.path) if groups else None


# LEF

def read_lef(path, macro_name):
    """Return size, pins and obstructions of one macro; unknown statements are faults."""
    tokens = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((token, number))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: file ends inside a statement")
        position += 1
        return tokens[position - 1]

    def until_semicolon():
        items = []
        while True:
            token, _ = take()
            if token == ";":
                return items
            items.append(token)

    def shapes(end_word):
        found = []
        layer = None
        while True:
            token, line = take()
            if token == "END":
                if end_word:
                    word, word_line = take()
                    if word != end_word:
                        raise ViewError(f"{path}: line {word_line}: END {end_word} expected")
                return found
            if token == "LAYER":
                items = until_semicolon()
                layer = items[0]
            elif token == "RECT":
                items = until_semicolon()
                if items and items[0] == "MASK":
                    items = items[2:]
                if layer is None or len(items) != 4:
                    raise ViewError(f"{path}: line {line}: unparsed RECT")
                found.append((layer, tuple(float(item) for item in items)))
            elif token in ("POLYGON", "VIA", "CLASS", "WIDTH"):
                until_semicolon()
            else:
                raise ViewError(f"{path}: line {line}: unparsed statement {token}")

    macros = {}
    while position < len(tokens):
        token, line = take()
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            until_semicolon()
        elif token == "UNITS":
            while take()[0] != "END":
                until_semicolon()
            if take()[0] != "UNITS":
                raise ViewError(f"{path}: line {line}: unparsed UNITS")
        elif token == "MACRO":
            name, _ = take()
            macro = {"size": None, "pins": {}, "obstructions": [], "line": line}
            macros[name] = macro
            while True:
                word, word_line = take()
                if word == "END":
                    if take()[0] != name:
                        raise ViewError(f"{path}: line {word_line}: END {name} expected")
                    break
                if word in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ"):
                    until_semicolon()
                elif word == "SIZE":
                    items = until_semicolon()
                    if len(items) != 3 or items[1] != "BY":
                        raise ViewError(f"{path}: line {word_line}: unparsed SIZE")
                    macro["size"] = (float(items[0]), float(items[2]))
                elif word == "PIN":
                    pin_name, _ = take()
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][pin_name] = pin
                    while True:
                        item, item_line = take()
                        if item == "END":
                            if take()[0] != pin_name:
                                raise ViewError(f"{path}: line {item_line}: END {pin_name} expected")
                            break
                        if item == "DIRECTION":
                            pin["direction"] = until_semicolon()[0]
                        elif item == "USE":
                            pin["use"] = until_semicolon()[0]
                        elif item == "SHAPE" or item.startswith("ANTENNA"):
                            until_semicolon()
                        elif item == "PORT":
                            pin["shapes"].extend(shapes(None))
                        else:
                            raise ViewError(f"{path}: line {item_line}: unparsed pin statement {item}")
                elif word == "OBS":
                    macro["obstructions"].extend(shapes(None))
                else:
                    raise ViewError(f"{path}: line {word_line}: unparsed macro statement {word}")
        elif token == "END":
            word, _ = take()
            if word != "LIBRARY":
                raise ViewError(f"{path}: line {line}: END LIBRARY expected")
            if position != len(tokens):
                raise ViewError(f"{path}: line {tokens[position][1]}: text after END LIBRARY")
            break
        else:
            raise ViewError(f"{path}: line {line}: unparsed statement {token}")
    else:
        raise ViewError(f"{path}: no END LIBRARY, the file is cut short")
    if macro_name not in macros:
        raise ViewError(f"{path}: no macro {macro_name}")
    if macros[macro_name]["size"] is None:
        raise ViewError(f"{path}: macro {macro_name} has no SIZE")
    return macros[macro_name]


def uncovered(area, rectangles):
    """Parts of one rectangle that a set of rectangles leaves open."""
    remaining = [area]
    for x0, y0, x1, y1 in rectangles:
        next_remaining = []
        for a0, b0, a1, b1 in remaining:
            if x1 <= a0 or x0 >= a1 or y1 <= b0 or y0 >= b1:
                next_remaining.append((a0, b0, a1, b1))
                continue
            if a0 < x0:
                next_remaining.append((a0, b0, x0, b1))
            if x1 < a1:
                next_remaining.append((x1, b0, a1, b1))
            middle0, middle1 = max(a0, x0), min(a1, x1)
            if b0 < y0:
                next_remaining.append((middle0, b0, middle1, y0))
            if y1 < b1:
                next_remaining.append((middle0, y1, middle1, b1))
        remaining = [box for box in next_remaining
                     if box[2] - box[0] > TOLERANCE_UM and box[3] - box[1] > TOLERANCE_UM]
    return remaining


# SDC

SDC_COMMANDS = {"create_clock", "create_generated_clock", "current_design", "set_case_analysis",
                "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty",
                "set_disable_timing", "set_driving_cell", "set_false_path", "set_input_delay",
                "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout",
                "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay",
                "set_propagated_clock", "set_timing_derate", "set_units", "group_path"}


def read_sdc(path):
    """Return the commands of a written SDC; a command outside plain SDC is a fault."""
    commands = []
    pending = ""
    start = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        if not line or line.startswith("#"):
            continue
        word = line.split(None, 1)[0]
        if word not in SDC_COMMANDS:
            raise ViewError(f"{path}: line {start}: unparsed command {word!r}, not plain SDC")
        commands.append((word, line, start))
    if pending:
        raise ViewError(f"{path}: the file ends in a continued line")
    return commands


def literal_ports(line):
    names = []
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]]+)\]", line):
        names.extend(name for name in group.strip("{} ").split() if not name.startswith("$"))
    return names


def source_classes(files):
    """Ports that the source constraints name literally, by the way they are timed."""
    classes = {"clock": set(), "constant": set(), "hold_cut": set(), "bounded": set()}
    for path in files:
        for line in Path(path).read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            names = literal_ports(line)
            if not names:
                continue
            if line.startswith("create_clock"):
                classes["clock"].update(names)
            elif line.startswith("set_case_analysis"):
                classes["constant"].update(names)
            elif line.startswith("set_false_path") and "-hold" in line and "-from [get_ports" in line:
                classes["hold_cut"].update(names)
            elif line.startswith(("set_max_delay", "set_min_delay")):
                classes["bounded"].update(names)
    return classes


# Checks

def check_files(check, views, expected):
    check.say(f"rule: every view is present and not empty ({len(expected)} files in {views})")
    present = {}
    for name in expected:
        path = views / name
        if not path.is_file():
            check.fault(f"view {name} is missing")
        elif path.stat().st_size == 0:
            check.fault(f"view {name} is empty")
        else:
            present[name] = path
    return present


def compare_ports(check, reference_name, reference, other_name, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(bit for bit in set(reference) & set(other) if reference[bit] != other[bit])
    if missing:
        check.fault(f"{other_name} lacks {len(missing)} ports of {reference_name}: {' '.join(missing[:8])}")
    if extra:
        check.fault(f"{other_name} has {len(extra)} ports that {reference_name} lacks: {' '.join(extra[:8])}")
    if turned:
        check.fault(f"{other_name} gives {len(turned)} ports another direction than {reference_name}: "
                    f"{' '.join(f'{bit} {other[bit]}' for bit in turned[:8])}")
    if not (missing or extra or turned):
        check.say(f"{other_name}: the same {len(reference)} ports and directions as {reference_name}")


def driver_transition(cell, load, check_name):
    """Output transition of the budget's driving cell, with an ideal input edge."""
    worst = 0.0
    for pin in cell.cell.children("pin"):
        if pin.attributes.get("direction") != "output":
            continue
        for arc in pin.children("timing"):
            for kind in ("rise_transition", "fall_transition"):
                table = cell.table(arc, kind)
                if table:
                    worst = max(worst, table.lookup({"input_net_transition": 0.0,
                                                     "total_output_net_capacitance": load}))
    if worst <= 0:
        raise ViewError(f"{check_name}: the driving cell has no transition table")
    return worst


def tree_midpoint(cell, clock, transition):
    values = {}
    for arc in cell.arcs(clock):
        kind = arc.attributes.get("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            table = cell.table(arc, "cell_rise")
            if table:
                values[kind] = table.lookup({"input_net_transition": transition})
    if len(values) != 2:
        raise ViewError(f"{cell.path}: clock {clock} has no min and max clock tree path")
    return (values["min_clock_tree_path"] + values["max_clock_tree_path"]) / 2


def worst_constraint(cell, arc, clock_transition, data_transition, pick):
    found = []
    for kind in ("rise_constraint", "fall_constraint"):
        table = cell.table(arc, kind)
        if table:
            found.append(table.lookup({"related_pin_transition": clock_transition,
                                       "constrained_pin_transition": data_transition}))
    if not found:
        raise ViewError(f"{cell.path}: line {arc.line}: a check without tables")
    return pick(found)


def worst_delay(cell, arcs, clock_transition, load, pick):
    found = []
    for arc in arcs:
        for kind in ("cell_rise", "cell_fall"):
            table = cell.table(arc, kind)
            if table:
                found.append(table.lookup({"input_net_transition": clock_transition,
                                           "total_output_net_capacitance": load}))
    if not found:
        raise ViewError(f"{cell.path}: an output arc without delay tables")
    return pick(found)


def check_liberty_timing(check, corner, cell, ports, budgets, clocks, classes, untimed, driver, load, latency):
    period_rule = "period less the setup uncertainty"
    check.say(f"{corner} rules, in ps from the clock port, with the mean insertion delay L of the "
              f"latency record and port transitions of {driver[0]} into the pin and {load} fF:")
    check.say(f"  input setup: input delay max + setup + L <= {period_rule}")
    check.say("  input hold: hold - L + hold uncertainty <= input delay min")
    check.say(f"  output setup: clock-to-output max - L + output delay max <= {period_rule}")
    check.say("  output hold: clock-to-output min - L >= hold uncertainty - output delay min")
    for bit, direction in sorted(ports.items()):
        if bit in classes["clock"]:
            if cell.pins[bit].attributes.get("clock") != "true":
                check.fault(f"{corner}: clock {bit} is not a clock pin in the Liberty")
    for budget in budgets:
        group = ",".join(budget["name"])
        bits = [bit for bit in sorted(ports) if matches(bit, budget["name"]) and bit not in untimed]
        if not bits:
            check.fault(f"{corner}: budget {group} matches no timed port")
            continue
        related = set()
        for bit in bits:
            arcs = cell.arcs(bit)
            kinds = {arc.attributes.get("timing_type") for arc in arcs}
            related.update(arc.attributes.get("related_pin") for arc in arcs)
            if ports[bit] == "input" and not {"setup_rising", "hold_rising"} <= kinds:
                check.fault(f"{corner}: input {bit} lacks a setup or hold check ({' '.join(sorted(kinds)) or 'no arcs'})")
            if ports[bit] == "output" and "rising_edge" not in kinds:
                check.fault(f"{corner}: output {bit} lacks a clock-to-output arc ({' '.join(sorted(kinds)) or 'no arcs'})")
        related.discard(None)
        if len(related) != 1 or not related <= set(clocks):
            check.fault(f"{corner}: budget {group} is timed against {' '.join(sorted(related)) or 'no clock'}, "
                        "expected exactly one clock of the limits")
            continue
        clock = related.pop()
        period = clocks[clock]["period_ns"] * 1000
        hold_uncertainty, setup_uncertainty = (value * 1000 for value in clocks[clock]["uncertainty_ns"])
        clock_transition = driver[1](cell.pins[clock].attributes.get("capacitance", "0"))
        insertion = latency[clock] + tree_midpoint(cell, clock, clock_transition) - tree_midpoint(cell, clock, 0.0)
        worst = {}
        for bit in bits:
            arcs = [arc for arc in cell.arcs(bit) if arc.attributes.get("related_pin") == clock]
            if ports[bit] == "input" and "input_ns" in budget:
                low, high = (value * 1000 for value in budget["input_ns"])
                transition = driver[1](cell.pins[bit].attributes.get("capacitance", "0"))
                for arc in arcs:
                    kind = arc.attributes.get("timing_type")
                    if kind == "setup_rising":
                        setup = worst_constraint(cell, arc, clock_transition, transition, max)
                        need = high + setup + insertion
                        entry = ("input setup", need, period - setup_uncertainty,
                                 f"{high:.0f} + {setup:.1f} + {insertion:.1f} = {need:.1f}")
                    elif kind == "hold_rising":
                        hold = worst_constraint(cell, arc, clock_transition, transition, max)
                        need = hold - insertion + hold_uncertainty
                        entry = ("input hold", need, low,
                                 f"{hold:.1f} - {insertion:.1f} + {hold_uncertainty:.0f} = {need:.1f}")
                    else:
                        continue
                    if entry[0] not in worst or entry[1] - entry[2] > worst[entry[0]][1] - worst[entry[0]][2]:
                        worst[entry[0]] = entry + (bit,)
            elif ports[bit] == "output" and "output_ns" in budget:
                low, high = (value * 1000 for value in budget["output_ns"])
                pin_load = load + float(cell.pins[bit].attributes.get("capacitance", "0"))
                edges = [arc for arc in arcs if arc.attributes.get("timing_type") == "rising_edge"]
                if not edges:
                    continue
                late = worst_delay(cell, edges, clock_transition, pin_load, max)
                early = worst_delay(cell, edges, clock_transition, pin_load, min)
                setup_need = late - insertion + high
                hold_have = early - insertion
                for entry in (("output setup", setup_need, period - setup_uncertainty,
                               f"{late:.1f} - {insertion:.1f} + {high:.0f} = {setup_need:.1f}"),
                              ("output hold", hold_uncertainty - low, hold_have,
                               f"{early:.1f} - {insertion:.1f} = {hold_have:.1f}")):
                    if entry[0] not in worst or entry[1] - entry[2] > worst[entry[0]][1] - worst[entry[0]][2]:
                        worst[entry[0]] = entry + (bit,)
        for rule, need, limit, text, bit in worst.values():
            if rule == "output hold":
                statement = f"{text} >= {need:.1f}"
                failed = limit < need - TOLERANCE_PS
            else:
                statement = f"{text} <= {limit:.1f}"
                failed = need > limit + TOLERANCE_PS
            line = f"{corner} {rule} of {group} against {clock}, worst {bit}: {statement}"
            if failed:
                check.fault(line)
            else:
                check.say(line)


def check_sdc(check, mode, path, source_files, budgets, clocks, classes, expected_ports):
    commands = read_sdc(path)
    check.say(f"{path.name}: {len(commands)} commands, all of them plain SDC")
    periods = {}
    delays = {}
    constants = {}
    for word, line, number in commands:
        if word == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
        elif word in ("set_input_delay", "set_output_delay"):
            value = float(line.split()[1])
            sides = [side for side in ("min", "max") if f"-{side}" in line.split()] or ["min", "max"]
            for bit in literal_ports(line):
                for side in sides:
                    delays.setdefault((word, bit), {})[side] = value
        elif word == "set_case_analysis":
            for bit in literal_ports(line):
                constants[bit] = line.split()[1]
    for clock, entry in clocks.items():
        want = entry["period_ns"] * 1000
        if clock not in periods:
            check.fault(f"{path.name}: no clock {clock}")
        elif abs(periods[clock] - want) > TOLERANCE_PS:
            check.fault(f"{path.name}: clock {clock} has a period of {periods[clock]} ps, the limits give {want:.0f}")
    wanted_constants = {}
    for source in source_files:
        for line in Path(source).read_text().splitlines():
            if line.strip().startswith("set_case_analysis"):
                for bit in literal_ports(line):
                    wanted_constants[bit] = line.split()[1]
    for bit, value in wanted_constants.items():
        if constants.get(bit) != value:
            check.fault(f"{path.name}: {bit} is not held at {value} as the mode's constraints hold it")
    checked = 0
    for budget in budgets:
        for key, command in (("input_ns", "set_input_delay"), ("output_ns", "set_output_delay")):
            if key not in budget:
                continue
            low, high = (value * 1000 for value in budget[key])
            direction = "input" if key == "input_ns" else "output"
            for bit in sorted(expected_ports):
                if expected_ports[bit] != direction or not matches(bit, budget["name"]):
                    continue
                if "*" in budget["name"] and (bit in classes["clock"] or bit in wanted_constants
                                              or bit in classes["hold_cut"]):
                    continue
                got = delays.get((command, bit), {})
                checked += 1
                if abs(got.get("max", -1) - high) > TOLERANCE_PS or abs(got.get("min", -1) - low) > TOLERANCE_PS:
                    check.fault(f"{path.name}: {bit} has {command} min {got.get('min')} and max {got.get('max')}, "
                                f"the budget is {low:.0f} to {high:.0f} ps")
    check.say(f"{path.name}: rule: every budgeted port has its min and max delay in mode {mode} "
              f"({checked} port delays compared)")


def check_gds(check, path, top, block, size, instances):
    try:
        import klayout.db as layout_db
    except ImportError as error:
        raise ViewError(f"the GDS cannot be read here: {error}")
    layout = layout_db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        check.fault(f"{path.name}: top cells {tops}, expected {top} alone")
        return
    box = layout.top_cell().dbbox()
    if box.left < -TOLERANCE_UM or box.bottom < -TOLERANCE_UM or box.right > size[0] + TOLERANCE_UM \
            or box.top > size[1] + TOLERANCE_UM:
        check.fault(f"{path.name}: the layout reaches {box}, outside the abstract's {size[0]} x {size[1]} um")
    tile = layout.cell(block)
    if tile is None:
        check.fault(f"{path.name}: no cell {block}, the tile's layout is not merged")
        return
    placed = sum(1 for _ in layout.top_cell().each_inst() if _.cell.name == block)
    shapes = sum(tile.shapes(index).size() for index in layout.layer_indexes())
    if placed != instances:
        check.fault(f"{path.name}: {placed} instances of {block} in {top}, the netlist has {instances}")
    if shapes == 0 and tile.child_cells() == 0:
        check.fault(f"{path.name}: cell {block} is empty, the tile's layout is not merged")
    check.say(f"{path.name}: top {top}, {placed} instances of {block}, layout inside "
              f"{box.width():.3f} x {box.height():.3f} um")


def check_spef(check, path, design):
    with open(path, "rb") as handle:
        head = handle.read(4096).decode(errors="replace")
        handle.seek(max(path.stat().st_size - 65536, 0))
        tail = handle.read().decode(errors="replace")
    if not head.startswith("*SPEF"):
        check.fault(f"{path.name}: no *SPEF header")
    match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
    if not match or match.group(1) != design:
        check.fault(f"{path.name}: design {match.group(1) if match else 'missing'}, expected {design}")
    if "*D_NET" not in tail or not re.search(r"^\*END\s*$", tail, re.M):
        check.fault(f"{path.name}: the file does not end with a complete net")
    else:
        check.say(f"{path.name}: design {design}, complete")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--top", default="beaulor_mxe")
    parser.add_argument("--block", default="mxe_tile")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for modes and allowed ports")
    parser.add_argument("--plan", required=True, help="plan file with DIE_AREA and TOP_KEEPOUT")
    parser.add_argument("--driver-lib", nargs="+", required=True, metavar="CORNER=FILE",
                        help="library of the budgets' driving cell at each corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--lib-mode", default="func", help="mode of the timing models")
    parser.add_argument("--levels", nargs="+", default=["tile", "top"], help="levels of the Vt mix figures")
    args = parser.parse_args()

    check = Check()
    views = Path(args.views)
    top, block = args.top, args.block
    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        config = tomllib.loads(Path(args.config).read_text())
        plan = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", Path(args.plan).read_text(), re.M))
        modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
        if args.lib_mode not in modes:
            raise ViewError(f"{args.config}: no mode {args.lib_mode}")
        if "DIE_AREA" not in plan or "TOP_KEEPOUT" not in plan:
            raise ViewError(f"{args.plan}: no DIE_AREA or TOP_KEEPOUT")
        die = [float(item) for item in plan["DIE_AREA"].split()]
        keepout = tuple(float(item) for item in plan["TOP_KEEPOUT"].split())
        routing = limits.get("routing", {})
        if "top_layer" not in routing or "top_supply_layer" not in routing:
            raise ViewError(f"{args.limits}: no [routing] top_layer and top_supply_layer")
        signal_layers = [f"M{number}" for number in range(1, int(routing["top_layer"][1:]) + 1)]
        supply_layer = routing["top_supply_layer"]
        drivers = [entry for entry in limits.get("timing", {}).get("port", []) if "driver" in entry]
        if len(drivers) != 1:
            raise ViewError(f"{args.limits}: expected one port entry with the driver and load")
        driver_name, load = drivers[0]["driver"], float(drivers[0]["load_ff"])
        driver_libs = dict(item.split("=", 1) for item in args.driver_lib)
        unread = set()
        constant_outputs = set()
        for entry in config.get("allow", []):
            if entry.get("what") == "unread_input":
                unread.update(entry["names"])
            elif entry.get("what") == "constant_output":
                constant_outputs.update(entry["names"])
    except (OSError, ValueError, KeyError, ViewError, tomllib.TOMLDecodeError) as error:
        print(f"check_views: {error}")
        print("FAIL check_views: the settings cannot be read")
        return 1

    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{block}.v", f"{top}.spef", f"{block}.spef"]
    expected += [f"{top}_{corner}.lib" for corner in args.corners]
    expected += [f"{top}_{mode}.sdc" for mode in modes]
    expected += [f"{top}_vt_mix.txt", f"{top}_latency.txt", f"{top}_views.txt"]
    present = check_files(check, views, expected)

    def step(name, action):
        if any(file not in present for file in name):
            check.fault(f"{', '.join(name)}: not checked, a view is missing or empty")
            return None
        try:
            return action()
        except (ViewError, NetlistError, OSError, ValueError, KeyError, IndexError) as error:
            check.fault(f"{', '.join(name)}: {error}")
            return None

    # Abstract
    def abstract():
        macro = read_lef(present[f"{top}.lef"], top)
        width, height = macro["size"]
        check.say(f"{top}.lef: {width} x {height} um, {len(macro['pins'])} pins, "
                  f"{len(macro['obstructions'])} obstruction shapes")
        if abs(width - (die[2] - die[0])) > TOLERANCE_UM or abs(height - (die[3] - die[1])) > TOLERANCE_UM:
            check.fault(f"{top}.lef: size {width} x {height} um, the plan gives {die[2] - die[0]:.3f} x "
                        f"{die[3] - die[1]:.3f} um")
        ports = {}
        supplies = {}
        for name, pin in macro["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                supplies[name] = pin
                continue
            ports[name] = (pin["direction"] or "").lower()
            if not pin["shapes"]:
                check.fault(f"{top}.lef: pin {name} has no shape")
            for layer, box in pin["shapes"]:
                if layer not in signal_layers:
                    check.fault(f"{top}.lef: pin {name} on {layer}, outside the signal layers")
                if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
                    check.fault(f"{top}.lef: pin {name} lies in the keep-out")
        check.say(f"rule: supply pins of both uses with shapes on {supply_layer}")
        for use in ("POWER", "GROUND"):
            found = [name for name, pin in supplies.items() if pin["use"] == use]
            if not found:
                check.fault(f"{top}.lef: no {use} pin")
            for name in found:
                layers = {layer for layer, _ in supplies[name]["shapes"]}
                if supply_layer not in layers:
                    check.fault(f"{top}.lef: {use} pin {name} has no shape on {supply_layer}")
                else:
                    count = sum(1 for layer, _ in supplies[name]["shapes"] if layer == supply_layer)
                    check.say(f"{top}.lef: {use} pin {name}, {count} shapes on {supply_layer}")
        check.say(f"rule: the keep-out {keepout} is obstructed on {signal_layers[0]} to {signal_layers[-1]}")
        for layer in signal_layers:
            boxes = [box for shape_layer, box in macro["obstructions"] if shape_layer == layer]
            left = uncovered(keepout, boxes)
            if left:
                check.fault(f"{top}.lef: the keep-out is open on {layer}, for example at {left[0]}")
        return ports, set(supplies)

    lef = step([f"{top}.lef"], abstract)

    # Netlists
    def netlists():
        modules = read_netlist([present[f"{top}.v"], present[f"{block}.v"]])
        for name in (top, block):
            if name not in modules:
                raise ViewError(f"no module {name} in the netlists")
        module = modules[top]
        ports = {bit: module.directions[port] for port in module.ports if port in module.directions
                 for bit in port_bits(module, port)}
        undeclared = [port for port in module.ports if port not in module.directions]
        if undeclared:
            check.fault(f"{top}.v: ports without a direction: {' '.join(undeclared[:8])}")
        tiles = [instance for instance in module.instances if instance.cell == block]
        tile_ports = set(modules[block].ports)
        for instance in tiles:
            unknown = sorted(set(instance.pins) - tile_ports)
            if unknown:
                check.fault(f"{top}.v: {instance.name} connects pins that {block} lacks: {' '.join(unknown[:8])}")
        check.say(f"{top}.v with {block}.v: {len(ports)} port bits, {len(tiles)} instances of {block}")
        return ports, len(tiles)

    netlist = step([f"{top}.v", f"{block}.v"], netlists)

    # Port sets of the views
    classes = source_classes(modes[args.lib_mode])
    reference = netlist[0] if netlist else (lef[0] if lef else None)
    reference_name = f"{top}.v" if netlist else f"{top}.lef"
    check.say("rule: the same ports, bus bits expanded, with the same directions in the abstract, "
              "the netlist's top module and each Liberty")
    if netlist and lef:
        compare_ports(check, reference_name, reference, f"{top}.lef", lef[0])

    # Timing models
    budgets = [entry for entry in limits.get("timing", {}).get("port", [])
               if args.lib_mode in entry.get("modes", []) and ("input_ns" in entry or "output_ns" in entry)]
    clocks = {entry["name"][0]: entry for entry in limits.get("timing", {}).get("clock", [])
              if args.lib_mode in entry.get("modes", [])}
    untimed = set()
    if reference:
        untimed = {bit for bit in reference if matches(bit, unread | constant_outputs)}
        budgeted = {bit for bit in reference for budget in budgets if matches(bit, budget["name"])}
        exempt = classes["clock"] | classes["constant"] | classes["hold_cut"] | classes["bounded"]
        loose = sorted(bit for bit in reference if bit not in budgeted | untimed and not matches(bit, exempt))
        check.say(f"rule: every port has a budget in mode {args.lib_mode}, or is a clock, constant, bounded, "
                  "unread or constant output in the constraints and the sign-off configuration")
        if loose:
            check.fault(f"ports with no budget and no reason to be untimed: {' '.join(loose[:8])}")
        check.say(f"untimed on purpose: clocks {' '.join(sorted(classes['clock']))}; constant "
                  f"{' '.join(sorted(classes['constant']))}; hold cut {' '.join(sorted(classes['hold_cut']))}; "
                  f"bounded {' '.join(sorted(classes['bounded']))}; {len(untimed)} unread or constant bits")

    latency = {}

    def latencies():
        for line in present[f"{top}_latency.txt"].read_text().splitlines():
            fields = line.split()
            if len(fields) != 3:
                raise ViewError(f"{top}_latency.txt: unparsed line {line!r}")
            latency.setdefault(fields[0], {})[fields[1]] = float(fields[2])
        for corner in args.corners:
            if set(latency.get(corner, {})) != set(clocks):
                raise ViewError(f"{top}_latency.txt: corner {corner} lacks a clock of {' '.join(sorted(clocks))}")

    step([f"{top}_latency.txt"], latencies)

    for corner in args.corners:
        name = f"{top}_{corner}.lib"

        def model(corner=corner, name=name):
            library = read_liberty(present[name])
            cell = LibertyCell(library, top, name)
            if cell.time_unit != "1ps":
                raise ViewError(f"{name}: time unit {cell.time_unit!r}, the budgets are compared in 1ps")
            ports = {bit: cell.direction(bit) for bit in cell.pins}
            check.say(f"{name}: cell {top}, {len(ports)} port bits, supply pins {' '.join(sorted(cell.pg_pins))}")
            if reference:
                compare_ports(check, reference_name, reference, name, ports)
            if lef and set(cell.pg_pins) != lef[1]:
                check.fault(f"{name}: supply pins {sorted(cell.pg_pins)}, the abstract has {sorted(lef[1])}")
            if corner not in driver_libs:
                raise ViewError(f"no driver library for {corner}")
            driver_cell = LibertyCell(read_liberty(driver_libs[corner]), driver_name, driver_libs[corner])
            memo = {}

            def transition(capacitance):
                total = load + float(capacitance)
                if total not in memo:
                    memo[total] = driver_transition(driver_cell, total, name)
                return memo[total]

            if corner not in latency:
                raise ViewError(f"no insertion delay for {corner}, the timing rules cannot be applied")
            timed = {bit: direction for bit, direction in ports.items() if bit in (reference or ports)}
            check_liberty_timing(check, corner, cell, timed, budgets, clocks, classes, untimed,
                                 (driver_name, transition), load, latency[corner])

        step([name], model)

    # Constraints of each mode
    for mode, source_files in modes.items():
        name = f"{top}_{mode}.sdc"
        mode_budgets = [entry for entry in limits.get("timing", {}).get("port", [])
                        if mode in entry.get("modes", []) and ("input_ns" in entry or "output_ns" in entry)]
        mode_clocks = {entry["name"][0]: entry for entry in limits.get("timing", {}).get("clock", [])
                       if mode in entry.get("modes", [])}
        step([name], lambda mode=mode, name=name, source_files=source_files, mode_budgets=mode_budgets,
             mode_clocks=mode_clocks: check_sdc(check, mode, present[name], source_files, mode_budgets,
                                                mode_clocks, source_classes(source_files), reference or {}))

    # Layout and parasitics
    if lef:
        step([f"{top}.gds"], lambda: check_gds(check, present[f"{top}.gds"], top, block,
                                               (die[2] - die[0], die[3] - die[1]), netlist[1] if netlist else 0))
    else:
        check.fault(f"{top}.gds: not checked, the abstract could not be read")
    for design in (top, block):
        step([f"{design}.spef"], lambda design=design: check_spef(check, present[f"{design}.spef"], design))

    # Vt mix and leakage
    def vt_mix():
        figures = dict(re.findall(r"^figure: (\S+) (\S+)", present[f"{top}_vt_mix.txt"].read_text(), re.M))
        for level in args.levels:
            for figure in ("slvt_pct", "lvt_pct", "rvt_pct", "leakage_tt_uw"):
                key = f"{level}_{figure}"
                if key not in figures:
                    check.fault(f"{top}_vt_mix.txt: no figure {key}")
            check.say(f"{top}_vt_mix.txt: {level} SLVT {figures.get(f'{level}_slvt_pct')}%, "
                      f"RVT {figures.get(f'{level}_rvt_pct')}%, leakage {figures.get(f'{level}_leakage_tt_uw')} uW")

    step([f"{top}_vt_mix.txt"], vt_mix)

    if check.faults:
        print(f"FAIL check_views: {len(check.faults)} faults")
        return 1
    print(f"PASS check_views: {len(expected)} views of {top}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_views: {type(error).__name__}: {error}")
        print("FAIL check_views")
        sys.exit(1)
