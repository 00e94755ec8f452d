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


def read_def(path):
    """Return the die, rows and components of a DEF, in um."""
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
    return {"die": tuple(int(value) / scale for value in die.groups()), "rows": rows, "components": components}
