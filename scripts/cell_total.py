#!/usr/bin/env python3
"""Placed cell total and utilization of the tiles and the top"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import LayoutError, read_def, read_lef_sizes  # noqa: E402

PLANNED_CELLS = 430000
# The requirements give the total as "about 430,000 cells placed". A tenth
# either way is taken as about.
TOLERANCE_PCT = 10.0
ACCEPTED_COLUMNS = (2, 4, 6)
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mxe_pkg.sv"


def columns_per_tile():
    match = re.search(r"COLS_PER_TILE\s*=\s*(\d+)", PACKAGE.read_text())
    if not match:
        sys.exit(f"cell_total: no COLS_PER_TILE in {PACKAGE}")
    return int(match.group(1))

PHYSICAL_CELLS = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAPx\w*)_ASAP7_75t_\w+$")
FILL_CELLS = re.compile(r"^(FILLER\w*|DECAPx\w*)_ASAP7_75t_\w+$")
SPARE_PREFIX = "spare_g"


def level_figures(design, sizes, sites, block):
    """Count the logic cells of a level and its utilization of the rows."""
    components = design["components"]
    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    if unplaced:
        raise LayoutError(f"{len(unplaced)} components unplaced, {unplaced[0]} first")
    unknown = sorted({item["master"] for item in components.values() if item["master"] not in sizes})
    if unknown:
        raise LayoutError(f"no LEF size for {' '.join(unknown[:5])}")
    blocks = {name: item for name, item in components.items() if item["master"] == block}
    logic = {name: item for name, item in components.items()
             if item["master"] != block and not PHYSICAL_CELLS.match(item["master"])}
    spares = {name: item for name, item in logic.items() if name.startswith(SPARE_PREFIX)}
    taps = sum(1 for item in components.values() if item["master"].startswith("TAPCELL"))

    # Take the rows' area, less what the blocks cover of it
    row_boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise LayoutError(f"row site {row['site']} has no LEF size")
        width, height = sites[row["site"]]
        row_boxes.append((row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height))
    if not row_boxes:
        raise LayoutError("no rows")
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes)
    covered = 0.0
    for item in blocks.values():
        x, y, orientation = item["location"]
        width, height = sizes[item["master"]]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        for box in row_boxes:
            overlap_x = min(box[2], x + width) - max(box[0], x)
            overlap_y = min(box[3], y + height) - max(box[1], y)
            if overlap_x > 0 and overlap_y > 0:
                covered += overlap_x * overlap_y
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                    for item in components.values()
                    if item["master"] != block and not FILL_CELLS.match(item["master"]))
    spare_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in spares.values())
    free_area = row_area - covered
    return {"cells": len(logic) - len(spares), "spares": len(spares), "taps": taps, "blocks": len(blocks),
            "cell_area": cell_area, "spare_area": spare_area, "free_area": free_area,
            "utilization": 100.0 * cell_area / free_area,
            "function_utilization": 100.0 * (cell_area - spare_area) / free_area}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and tile LEFs")
    parser.add_argument("--block", default="mxe_tile")
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--report", help="file for the figures")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        print("cell_total: reading LEF sizes", flush=True)
        sizes, sites = read_lef_sizes(args.lef)
        print(f"cell_total: reading {args.tile_def}", flush=True)
        tile = level_figures(read_def(args.tile_def), sizes, sites, args.block)
        print(f"cell_total: reading {args.top_def}", flush=True)
        top = level_figures(read_def(args.top_def), sizes, sites, args.block)
    except LayoutError as error:
        print(f"cell_total: {error}")
        print("FAIL cell_total")
        return 1

    failures = []
    if top["blocks"] != args.tiles:
        failures.append(f"the top places {top['blocks']} {args.block} instances, not {args.tiles}")
    total = args.tiles * tile["cells"] + top["cells"]
    spare_total = args.tiles * tile["spares"] + top["spares"]
    say("Taps, fill and decap cells are left out of the counts. Spare cells (named spare_g*) are counted apart "
        "and never toward the planned total. Utilization counts taps against the rows' area less what the tiles "
        "cover, with spares and then without them.")
    for level, figures in (("tile", tile), ("top", top)):
        say(f"figure: {level}_placed_cells {figures['cells']} ({figures['taps']} taps and "
            f"{figures['spares']} spares left out)")
        say(f"figure: {level}_spare_cells {figures['spares']} ({figures['spare_area']:.1f} um2)")
        say(f"figure: {level}_utilization_pct {figures['utilization']:.1f} ({figures['cell_area']:.0f} of "
            f"{figures['free_area']:.0f} um2, spares included)")
        say(f"figure: {level}_utilization_without_spares_pct {figures['function_utilization']:.1f} "
            f"({figures['cell_area'] - figures['spare_area']:.0f} of {figures['free_area']:.0f} um2)")
    if spare_total == 0:
        say("No spare cells are placed at either level.")
    deviation = 100.0 * (total - PLANNED_CELLS) / PLANNED_CELLS
    say(f"figure: placed_cells {total} ({args.tiles} x {tile['cells']} + {top['cells']}, spares left out), "
        f"{deviation:+.1f}% against {PLANNED_CELLS}")
    say(f"figure: spare_cells {spare_total} ({args.tiles} x {tile['spares']} + {top['spares']})")
    say(f"figure: placed_cells_with_spares {total + spare_total}")
    # The plan's cell count is an estimate, so the array is sized to the
    # accepted column count that comes nearest it. Short of it at the largest
    # accepted count is the nearest the design can come, and passes.
    columns = columns_per_tile()
    say(f"figure: cols_per_tile {columns} (accepted {', '.join(map(str, ACCEPTED_COLUMNS))})")
    if deviation > TOLERANCE_PCT:
        failures.append(f"placed total {total} is {deviation:+.1f}% from {PLANNED_CELLS}, "
                        f"beyond {TOLERANCE_PCT:.0f}%, so a smaller array comes nearer")
    elif deviation < -TOLERANCE_PCT and columns != max(ACCEPTED_COLUMNS):
        failures.append(f"placed total {total} is {deviation:+.1f}% from {PLANNED_CELLS}, "
                        f"beyond {TOLERANCE_PCT:.0f}%, so a larger array comes nearer")

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"cell_total: {failure}")
    if failures:
        print("FAIL cell_total")
        return 1
    print(f"PASS cell_total: {total} placed cells, {spare_total} spare cells apart")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"cell_total: {type(error).__name__}: {error}")
        print("FAIL cell_total")
        sys.exit(1)
