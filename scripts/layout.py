"""LEF sizes and DEF components"""

import re
from pathlib import Path


class LayoutError(Exception):
    pass


def read_lef_sizes(paths):
    """Return {macro: (width, height)} in um and {site: (width, height)}."""
    sizes = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"no LEF at {path}")
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(3))
            if not size:
                continue
            target = sizes if match.group(1) == "MACRO" else sites
            target[match.group(2)] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_def(path, connectivity=False):
    """Return the die, rows and components of a DEF, in um, and its pins and nets if asked."""
    if not Path(path).is_file():
        raise LayoutError(f"no DEF at {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise LayoutError(f"{path}: no DIEAREA")
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "count": int(count_x) * int(count_y),
                     "step": int(step_x) / scale})
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: unparsed component {statement.strip()[:80]!r}")
        status = "UNPLACED"
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        components[words[1].replace("\\", "")] = {"master": words[2], "status": status, "location": location}
    if len(components) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(components)} components read, the header says {section.group(1)}")
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": rows, "components": components}
    if connectivity:
        design["pins"] = read_def_pins(path, text, scale)
        design["nets"] = read_def_nets(path, text)
    return design


def read_def_pins(path, text, scale):
    """Return {pin: {"net", "direction", "location"}} of the PINS section."""
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise LayoutError(f"{path}: unparsed pin {statement.strip()[:80]!r}")
        item = {"net": None, "direction": None, "location": None}
        for index, word in enumerate(words[:-1]):
            if word == "NET" and item["net"] is None:
                item["net"] = words[index + 1].replace("\\", "")
            elif word == "DIRECTION":
                item["direction"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER") and item["location"] is None and words[index + 1] == "(":
                item["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[words[1].replace("\\", "")] = item
    if len(pins) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(pins)} pins read, the header says {section.group(1)}")
    return pins


NET_START = re.compile(r"^[ \t]*-[ \t]+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*\))*)(?=\s*[+;])", re.M)
NET_CONNECTION = re.compile(r"\(\s*([^()\s]+)\s+([^()\s]+)\s*\)")


def read_def_nets(path, text):
    """Return {net: [(instance or PIN, pin), ...]} of the NETS section, routing left out."""
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no NETS section")
    nets = {}
    for match in NET_START.finditer(section.group(2)):
        nets[match.group(1).replace("\\", "")] = [
            (instance.replace("\\", ""), pin.replace("\\", ""))
            for instance, pin in NET_CONNECTION.findall(match.group(2))]
    if len(nets) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(nets)} nets read, the header says {section.group(1)}")
    return nets


def read_lef_macros(paths):
    """Return {macro: {"class", "size", "pins"}} with each pin's direction, use and first shape's center, in um."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"no LEF at {path}")
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                rect = re.search(r"\bRECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
                center = None
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    center = ((x0 + x1) / 2, (y0 + y1) / 2)
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else None,
                                      "use": use.group(1) if use else "SIGNAL", "center": center}
            macros[match.group(1)] = {"class": kind.group(1) if kind else None,
                                      "size": (float(size.group(1)), float(size.group(2))) if size else None,
                                      "pins": pins}
    return macros
