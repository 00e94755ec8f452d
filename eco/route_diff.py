#!/usr/bin/env python3
"""Wiring that a metal-only change altered, between two routed DEFs"""

import argparse
import collections
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class DiffError(Exception):
    pass


def read_routes(path, section):
    """{net: Counter of routing pieces} of the NETS or SPECIALNETS section, and the DEF's units."""
    if not Path(path).is_file():
        raise DiffError(f"no DEF at {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DiffError(f"{path}: no UNITS line")
    found = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not found:
        raise DiffError(f"{path}: no {section} section")
    routes = {}
    for statement in found.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise DiffError(f"{path}: unparsed statement in {section}: {statement[:80]!r}")
        name = statement.split()[1].replace("\\", "")
        pieces = collections.Counter()
        for wiring in re.finditer(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+(.*?)(?=\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|"
                                  r"ROUTED|FIXED|COVER|SHIELD|SHAPE)\b|$)", statement, re.S):
            for piece in re.split(r"\bNEW\b", wiring.group(1)):
                piece = " ".join(piece.split())
                if piece:
                    pieces[piece] += 1
        routes[name] = pieces
    if len(routes) != int(found.group(1)):
        raise DiffError(f"{path}: {len(routes)} {section.lower()} read, the header says {found.group(1)}")
    return routes, int(units.group(1))


def piece_points(piece):
    """The absolute points of a routing piece, with '*' taken from the point before."""
    points = []
    last = None
    for x_text, y_text in POINT.findall(piece):
        x = last[0] if x_text == "*" else int(x_text)
        y = last[1] if y_text == "*" else int(y_text)
        last = (x, y)
        points.append(last)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--patched", required=True, help="DEF after the change")
    parser.add_argument("--touched", help="nets whose pins the change altered, one a line")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="region in um that no new wire may enter")
    parser.add_argument("--report", help="report to write")
    args = parser.parse_args()
    lines = []

    def say(text):
        print(f"route_diff: {text}", flush=True)
        lines.append(text)

    try:
        base, units = read_routes(args.base, "NETS")
        patched, patched_units = read_routes(args.patched, "NETS")
        if units != patched_units:
            raise DiffError("the DEFs use different units")
        base_special, _ = read_routes(args.base, "SPECIALNETS")
        patched_special, _ = read_routes(args.patched, "SPECIALNETS")
        touched = set()
        if args.touched:
            touched = {line.strip() for line in Path(args.touched).read_text().splitlines() if line.strip()}

        # Compare each net's pieces
        changed = []
        layers_added = collections.Counter()
        layers_removed = collections.Counter()
        in_keepout = []
        new_nets = sorted(set(patched) - set(base))
        gone_nets = sorted(set(base) - set(patched))
        if gone_nets:
            say(f"nets of the base missing after the change: {' '.join(gone_nets[:5])}")
        for name in sorted(set(base) | set(patched)):
            before = base.get(name, collections.Counter())
            after = patched.get(name, collections.Counter())
            if before == after:
                continue
            changed.append(name)
            for piece, count in (after - before).items():
                layers_added[piece.split()[0]] += count
                if args.keepout:
                    x0, y0, x1, y1 = (value * units for value in args.keepout)
                    if any(x0 < x < x1 and y0 < y < y1 for x, y in piece_points(piece)):
                        in_keepout.append((name, piece))
            for piece, count in (before - after).items():
                layers_removed[piece.split()[0]] += count
        special_changed = sorted(name for name in set(base_special) | set(patched_special)
                                 if base_special.get(name) != patched_special.get(name))

        # Report
        outside = sorted(set(changed) - touched) if args.touched else []
        say(f"{len(changed)} nets routed differently, {len(new_nets)} of them new"
            + (f", {len(set(changed) & touched)} of the {len(touched)} touched nets and {len(outside)} others"
               if args.touched else ""))
        if outside:
            say(f"nets the router moved without a pin change: {' '.join(outside[:20])}"
                + (" and more" if len(outside) > 20 else ""))
        layer_names = sorted(set(layers_added) | set(layers_removed))
        say("layers touched: " + ", ".join(f"{layer} +{layers_added[layer]}/-{layers_removed[layer]}"
                                           for layer in layer_names))
        say(f"supply nets changed: {len(special_changed)}")
        if args.keepout:
            say(f"new wire pieces in the keep-out: {len(in_keepout)}")
        if args.report:
            Path(args.report).write_text("\n".join(lines) + "\n")
        failures = []
        if special_changed:
            failures.append(f"supply wiring changed on {' '.join(special_changed[:5])}")
        if in_keepout:
            failures.append(f"new wire in the keep-out on {in_keepout[0][0]}: {in_keepout[0][1][:60]}")
        if gone_nets:
            failures.append("nets of the base are gone")
        if not changed:
            failures.append("no net changed")
        for failure in failures:
            print(f"FAIL route_diff: {failure}")
        if failures:
            return 1
        print("PASS route_diff: supplies unchanged" + (", no new wire in the keep-out" if args.keepout else ""))
        return 0
    except (DiffError, OSError) as error:
        print(f"route_diff: {error}")
        print("FAIL route_diff")
        return 1


if __name__ == "__main__":
    sys.exit(main())
