#!/usr/bin/env python3
"""Faulty and reordered copies of the abstract case"""

import argparse
import re
from pathlib import Path

CASE = Path(__file__).resolve().parent / "case.lef"


def edit(text, old, new):
    """Replace text that must occur exactly once, so that no fault is lost to a stale pattern."""
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"make_case: {old!r} occurs {count} times in {CASE}")
    return text.replace(old, new)


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"make_case: no pin {name} in {CASE}")
    return match.group(0)


def edit_pin(text, name, old, new):
    block = pin_block(text, name)
    return edit(text, block, edit(block, old, new))


def reordered(text):
    """Give the same abstract in another order and spelling, with the keep-out left out of OBS."""
    text = edit(text, "# Abstract of a small block", "# Reordered abstract of a small block")
    text = edit_pin(text, "clk", "RECT  0 15.12 0.084 15.144", "RECT  0.0840 15.144 0 15.1200")
    text = edit_pin(text, "dout", "POLYGON  10.08 0 10.104 0 10.104 0.2 10.2 0.2 10.2 0.224 10.08 0.224",
                    "POLYGON  10.2 0.224 10.2 0.2 10.104 0.2 10.104 0 10.08 0 10.08 0.224 10.2 0.224")
    text = edit_pin(text, "VDD", "        RECT  3 1.071 7 29.169 ;\n        RECT  13 1.071 17 29.169 ;\n",
                    "        RECT  13 1.071 17 29.169 ;\n        RECT  3 1.071 7 29.169 ;\n")
    ports = pin_block(text, "scan_out").split("    PORT\n")
    text = edit(text, pin_block(text, "scan_out"),
                ports[0] + "    PORT\n" + ports[2].replace("  END scan_out\n", "") + "    PORT\n"
                + ports[1] + "  END scan_out\n")
    text = edit(text, "    LAYER M1 ;\n     RECT  30.32 20.24 40.32 30.24 ;\n", "")
    names = re.findall(r"^  PIN (\S+)$", text.split("MACRO abstract_cell")[0], re.M)
    blocks = [pin_block(text, name) for name in names]
    body = "".join(blocks)
    return edit(text, body, "".join(reversed(blocks)))


def faults(text):
    din2 = pin_block(text, "din[1]").replace("din[1]", "din[2]").replace("16.416", "16.512").replace("16.44 ", "16.536 ")
    return {
        "moved": edit_pin(text, "din[1]", "RECT  0 16.416 0.084 16.44", "RECT  0 16.512 0.084 16.536"),
        "removed": edit(text, pin_block(text, "din[0]"), ""),
        "added": edit(text, pin_block(text, "din[1]"), pin_block(text, "din[1]") + din2),
        "size": edit(text, "SIZE 40.32 BY 30.24", "SIZE 40.32 BY 30.48"),
        "layer": edit_pin(text, "clk", "LAYER M4", "LAYER M6"),
        "reshaped": edit_pin(text, "dout", "10.104 0 10.104 0.2 10.2 0.2", "10.128 0 10.128 0.2 10.2 0.2"),
        "unparsed": edit_pin(text, "din[0]", "    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNAGATEAREA 0.012 ;\n"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = CASE.read_text()

    # Write the copy that must pass, then one per fault
    variants = {"reordered": reordered(text), **faults(text)}
    for name, variant in variants.items():
        if variant == text:
            raise SystemExit(f"make_case: {name} equals the case")
        (out / f"{name}.lef").write_text(variant)
        print(f"make_case: {out / name}.lef", flush=True)


if __name__ == "__main__":
    main()
