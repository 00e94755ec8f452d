#!/usr/bin/env python3
"""Abstract record of a macro's LEF"""

import argparse
import hashlib
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

LIST_LIMIT = 40
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
MACRO_FIELDS = ("class", "foreign", "origin", "size", "symmetry", "site")
PIN_FIELDS = ("layers", "shapes", "box", "hash")


class AbstractError(Exception):
    pass


def say(text):
    print(f"lef_abstract: {text}", flush=True)


def number(text, path, line):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise AbstractError(f"{path}: line {line}: {text!r} is not a number") from None
    if not value.is_finite():
        raise AbstractError(f"{path}: line {line}: {text!r} is not a number")
    return value


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


# LEF reading

def lef_tokens(path):
    tokens = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        for token in re.findall(r'"[^"]*"|#.*|;|[^\s;]+', line):
            if token.startswith("#"):
                break
            tokens.append((token, line_number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def take(self):
        if self.done():
            raise AbstractError(f"{self.path}: the file ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1]

    def statement(self):
        """Return the items up to the next semicolon."""
        items = []
        while True:
            token, _ = self.take()
            if token == ";":
                return items
            items.append(token)

    def end(self, name, line):
        word, word_line = self.take()
        if word != name:
            raise AbstractError(f"{self.path}: line {word_line}: END {name} expected for line {line}, found END {word}")

    def fault(self, line, text):
        return AbstractError(f"{self.path}: line {line}: {text}")


def coordinates(reader, items, line, kind):
    mask = []
    if items[:1] == ["MASK"]:
        if len(items) < 2:
            raise reader.fault(line, f"unparsed {kind}")
        mask, items = items[:2], items[2:]
    values = [number(item, reader.path, line) for item in items]
    return mask, values


def polygon_text(values):
    """Write a polygon counterclockwise from its lower-left vertex, so that its text does not follow the order given."""
    points = list(zip(values[0::2], values[1::2]))
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    start = points.index(min(points))
    points = points[start:] + points[:start]
    return " ".join(f"{show(x)} {show(y)}" for x, y in points), points


def read_shapes(reader):
    """Read the statements of a PORT or OBS up to its END."""
    shapes = []
    layer = None
    port_class = None
    while True:
        word, line = reader.take()
        if word == "END":
            return port_class, shapes
        if word == "LAYER":
            items = reader.statement()
            if not items:
                raise reader.fault(line, "unparsed LAYER")
            layer = " ".join(items)
        elif word == "CLASS":
            items = reader.statement()
            if len(items) != 1:
                raise reader.fault(line, "unparsed port CLASS")
            port_class = items[0]
        elif word == "RECT":
            mask, values = coordinates(reader, reader.statement(), line, "RECT")
            if layer is None or len(values) != 4:
                raise reader.fault(line, "unparsed RECT")
            left, right = sorted(values[0::2])
            bottom, top = sorted(values[1::2])
            box = (left, bottom, right, top)
            text = " ".join([layer, "RECT"] + mask + [show(value) for value in box])
            shapes.append((layer, text, [(left, bottom), (right, top)]))
        elif word == "POLYGON":
            mask, values = coordinates(reader, reader.statement(), line, "POLYGON")
            if layer is None or len(values) < 6 or len(values) % 2:
                raise reader.fault(line, "unparsed POLYGON")
            points_text, points = polygon_text(values)
            shapes.append((layer, " ".join([layer, "POLYGON"] + mask + [points_text]), points))
        elif word == "VIA":
            mask, values = [], []
            items = reader.statement()
            if items[:1] == ["MASK"]:
                mask, items = items[:2], items[2:]
            if len(items) != 3:
                raise reader.fault(line, "unparsed VIA")
            values = [number(item, reader.path, line) for item in items[:2]]
            text = " ".join(["VIA"] + mask + [show(value) for value in values] + [items[2]])
            shapes.append((f"via {items[2]}", text, [tuple(values)]))
        else:
            raise reader.fault(line, f"unparsed statement {word} in a port or OBS")


def read_pin(reader, name, pin_line):
    pin = {"direction": "-", "use": "-", "shape": None, "ports": []}
    while True:
        word, line = reader.take()
        if word == "END":
            reader.end(name, pin_line)
            return pin
        if word in ("DIRECTION", "USE", "SHAPE"):
            items = reader.statement()
            if len(items) != 1:
                raise reader.fault(line, f"unparsed {word}")
            pin[word.lower()] = items[0]
        elif word == "PORT":
            pin["ports"].append(read_shapes(reader))
        else:
            raise reader.fault(line, f"unparsed pin statement {word} in pin {name}")


def read_macro(reader, name, macro_line):
    macro = {"name": name, "fields": {}, "pins": {}, "obs": None}
    while True:
        word, line = reader.take()
        if word == "END":
            reader.end(name, macro_line)
            return macro
        if word == "PIN":
            pin_name, _ = reader.take()
            if pin_name in macro["pins"]:
                raise reader.fault(line, f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name, line)
        elif word == "OBS":
            _, shapes = read_shapes(reader)
            macro["obs"] = (macro["obs"] or []) + shapes
        elif word.lower() in MACRO_FIELDS:
            items = reader.statement()
            if word == "SIZE":
                if len(items) != 3 or items[1] != "BY":
                    raise reader.fault(line, "unparsed SIZE")
                items = [show(number(items[0], reader.path, line)) + "x" + show(number(items[2], reader.path, line))]
            elif word == "ORIGIN":
                items = [show(number(item, reader.path, line)) for item in items]
            elif word == "FOREIGN" and len(items) >= 3:
                items = items[:1] + [show(number(item, reader.path, line)) for item in items[1:3]] + items[3:]
            if not items:
                raise reader.fault(line, f"unparsed {word}")
            macro["fields"][word.lower()] = ",".join(items)
        else:
            raise reader.fault(line, f"unparsed macro statement {word}")


def skip_macro(reader, name):
    while True:
        word, _ = reader.take()
        if word == "END" and not reader.done() and reader.tokens[reader.position][0] == name:
            reader.take()
            return


def read_lef(path, macro_name):
    """Return the named macro of a LEF; every statement outside another macro must be known."""
    if not Path(path).is_file():
        raise AbstractError(f"no file {path}")
    reader = Reader(path)
    found = None
    others = []
    while not reader.done():
        word, line = reader.take()
        if word in HEADER_STATEMENTS:
            reader.statement()
        elif word == "UNITS":
            while True:
                item, item_line = reader.take()
                if item == "END":
                    reader.end("UNITS", line)
                    break
                if item != "DATABASE":
                    raise reader.fault(item_line, f"unparsed UNITS statement {item}")
                reader.statement()
        elif word == "MACRO":
            name, _ = reader.take()
            if name == macro_name:
                if found:
                    raise reader.fault(line, f"macro {name} is given twice")
                found = read_macro(reader, name, line)
            else:
                others.append(name)
                skip_macro(reader, name)
        elif word == "END":
            reader.end("LIBRARY", line)
            if not reader.done():
                raise reader.fault(reader.tokens[reader.position][1], "text after END LIBRARY")
            break
        else:
            raise reader.fault(line, f"unparsed statement {word}")
    else:
        raise AbstractError(f"{path}: no END LIBRARY, the file is cut short")
    if not found:
        listed = ", ".join(others) if others else "none"
        raise AbstractError(f"{path}: no macro {macro_name} (macros found: {listed})")
    if "size" not in found["fields"]:
        raise AbstractError(f"{path}: macro {macro_name} has no SIZE")
    return found


# Record lines

def short_hash(text):
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def pin_fields(pin):
    ports = []
    for port_class, shapes in pin["ports"]:
        ports.append("\n".join([f"port {port_class or '-'}"] + sorted(text for _, text, _ in shapes)))
    if pin["shape"]:
        ports.append(f"shape {pin['shape']}")
    shapes = [shape for _, shapes in pin["ports"] for shape in shapes]
    points = [point for _, _, shape_points in shapes for point in shape_points]
    if points:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = ",".join(show(value) for value in (min(xs), min(ys), max(xs), max(ys)))
    else:
        box = "-"
    layers = ",".join(sorted({layer for layer, _, _ in shapes})) or "-"
    return {"layers": layers.replace(" ", "_"), "shapes": str(len(shapes)), "box": box,
            "hash": short_hash("\n\n".join(sorted(ports)))}


def macro_line(macro):
    fields = " ".join(f"{key}={macro['fields'][key]}" for key in MACRO_FIELDS if key in macro["fields"])
    return f"macro {macro['name']} {fields}"


def pin_line(name, pin):
    fields = pin_fields(pin)
    return f"pin {name} {pin['direction']} {pin['use']} " + " ".join(f"{key}={fields[key]}" for key in PIN_FIELDS)


def obs_line(macro):
    if macro["obs"] is None:
        return "obs none"
    layers = ",".join(sorted({layer.replace(" ", "_") for layer, _, _ in macro["obs"]})) or "-"
    return (f"obs layers={layers} shapes={len(macro['obs'])} "
            f"hash={short_hash(chr(10).join(sorted(text for _, text, _ in macro['obs'])))}")


def digest(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


def abstract_lines(macro):
    return [macro_line(macro)] + [pin_line(name, macro["pins"][name]) for name in sorted(macro["pins"])]


def read_record(path):
    if not Path(path).is_file():
        raise AbstractError(f"no record {path}")
    lines, obs, stored = [], None, None
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        kind = line.split()[0]
        if kind in ("macro", "pin") and len(line.split()) >= 2:
            lines.append(line)
        elif kind == "obs":
            obs = line
        elif kind == "digest" and len(line.split()) == 2 and len(line.split()[1]) == 64:
            stored = line.split()[1]
        else:
            raise AbstractError(f"{path}: line {line_number}: unparsed record line {line!r}")
    macros = [line for line in lines if line.startswith("macro ")]
    if len(macros) != 1 or not lines[0].startswith("macro "):
        raise AbstractError(f"{path}: the record must hold one macro line ahead of its pin lines")
    if stored is None:
        raise AbstractError(f"{path}: the record has no digest line")
    if digest(lines) != stored:
        raise AbstractError(f"{path}: the record's lines do not give its digest {stored[:16]}, so it is not as generated")
    return lines, obs, stored


def parse_fields(line, skip):
    words = line.split()
    values = dict(word.split("=", 1) for word in words[skip:] if "=" in word)
    return words, values


# Comparison

def compare(record_lines, lef_lines):
    """Name each difference between the record's lines and the LEF's."""
    differences = []
    _, old_macro = parse_fields(record_lines[0], 2)
    new_name, new_macro = parse_fields(lef_lines[0], 2)
    old_name = record_lines[0].split()[1]
    if old_name != new_name[1]:
        differences.append(("macro", f"macro {new_name[1]} is not the record's {old_name}"))
    for key in MACRO_FIELDS:
        old, new = old_macro.get(key, "-"), new_macro.get(key, "-")
        if old != new:
            differences.append((key, f"macro {key} changed: {old} -> {new}"))

    old_pins = {line.split()[1]: line for line in record_lines[1:]}
    new_pins = {line.split()[1]: line for line in lef_lines[1:]}
    for name in sorted(set(old_pins) - set(new_pins)):
        differences.append(("removed", f"pin {name} removed"))
    for name in sorted(set(new_pins) - set(old_pins)):
        differences.append(("added", f"pin {name} added: {new_pins[name][len('pin ' + name) + 1:]}"))
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] == new_pins[name]:
            continue
        old_words, old = parse_fields(old_pins[name], 4)
        new_words, new = parse_fields(new_pins[name], 4)
        found = False
        if old_words[2:4] != new_words[2:4]:
            differences.append(("kind", f"pin {name} changed from {' '.join(old_words[2:4])} to {' '.join(new_words[2:4])}"))
            found = True
        if old.get("layers") != new.get("layers"):
            differences.append(("layer", f"pin {name} on another layer: {old.get('layers')} -> {new.get('layers')}"))
            found = True
        if old.get("box") != new.get("box"):
            differences.append(("moved", f"pin {name} moved: box {old.get('box')} -> {new.get('box')}"))
            found = True
        if old.get("shapes") != new.get("shapes"):
            differences.append(("shapes", f"pin {name} has {new.get('shapes')} shapes, the record {old.get('shapes')}"))
            found = True
        if not found:
            differences.append(("shapes", f"pin {name} shapes differ within the same box ({old.get('hash')} -> {new.get('hash')})"))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", help="write the record of the LEF to this file")
    group.add_argument("--compare", help="judge the LEF against this record")
    parser.add_argument("--run", help="the run that wrote the LEF, for the record's header")
    parser.add_argument("--lef-label", help="the LEF's path as the header gives it (default: as given)")
    parser.add_argument("--note", action="append", default=[], help="a line for the record's header")
    args = parser.parse_args()
    if args.write and not args.run:
        parser.error("--write needs --run")

    try:
        say(f"reading macro {args.macro} of {args.lef}")
        macro = read_lef(args.lef, args.macro)
        lines = abstract_lines(macro)
        supplies = sum(1 for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND"))
        size = macro["fields"]["size"].replace("x", " x ")
        say(f"macro {args.macro}: {size} um, {len(macro['pins'])} pins ({supplies} supply), "
            f"{sum(len(shapes) for pin in macro['pins'].values() for _, shapes in pin['ports'])} pin shapes")
        lef_digest = digest(lines)
        say(f"digest {lef_digest[:16]} over the macro line and {len(lines) - 1} pin lines")

        if args.write:
            label = args.lef_label or args.lef
            lef_sha = hashlib.sha256(Path(args.lef).read_bytes()).hexdigest()
            command = ["python3", "scripts/lef_abstract.py", "--lef", label, "--macro", args.macro, "--run", args.run]
            for note in args.note:
                command += ["--note", note]
            command += ["--write", args.write]
            header = [
                f"# Abstract of {args.macro}, generated by scripts/lef_abstract.py. Do not edit.",
                f"# Source: {args.run}, SHA-256 {lef_sha}",
                f"# Command: {shlex.join(command)}",
                "# The digest covers the macro line and the pin lines, which give each pin's direction, use, layers,",
                "# shape count, bounding box in um and a hash of its port shapes in an order-free form.",
                "# Comment lines, VERSION, BUSBITCHARS, DIVIDERCHAR, UNITS and OBS are left out of it on purpose.",
                "# The writer names its own version in a comment line, and OBS covers every layer that the layout",
                "# occupies, Vt layers included, so a new layout can change OBS without moving a pin. The obs line",
                "# is listed for reference and reported, not judged.",
            ] + [f"# {note}" for note in args.note]
            body = lines + [obs_line(macro), f"digest {lef_digest}"]
            Path(args.write).write_text("\n".join(header + body) + "\n")
            say(f"record written to {args.write}")
            return 0

        record_lines, record_obs, stored = read_record(args.compare)
        say(f"record {args.compare}: {len(record_lines) - 1} pins, digest {stored[:16]}")
        differences = compare(record_lines, lines)
        for _, text in differences[:LIST_LIMIT]:
            say(text)
        if len(differences) > LIST_LIMIT:
            say(f"and {len(differences) - LIST_LIMIT} more differences")
        if record_obs and record_obs != obs_line(macro):
            say(f"note: OBS differs from the record, which is reported and not judged ({record_obs} -> {obs_line(macro)})")
        if differences or lef_digest != stored:
            kinds = {}
            for kind, _ in differences:
                kinds[kind] = kinds.get(kind, 0) + 1
            summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "digest only"
            print(f"FAIL lef_abstract: the abstract of {args.macro} differs from {args.compare} ({summary})")
            return 1
        print(f"PASS lef_abstract: the abstract of {args.macro} equals {args.compare}, "
              f"{len(record_lines) - 1} pins, digest {stored[:16]}")
        return 0
    except (AbstractError, OSError, UnicodeDecodeError) as error:
        say(str(error))
        print("FAIL lef_abstract")
        return 1


if __name__ == "__main__":
    sys.exit(main())
