#!/usr/bin/env python3
"""Netlist without its spare cells"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist  # noqa: E402

SPARE_NAME = re.compile(r"^spare_g\d+_\w+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlist([args.netlist])
    except (NetlistError, OSError) as error:
        print(f"strip_spares: {error}")
        print("FAIL strip_spares")
        return 1
    if args.top not in modules:
        print(f"strip_spares: no module {args.top} in {args.netlist}")
        print("FAIL strip_spares")
        return 1
    spares = [instance for instance in modules[args.top].instances if SPARE_NAME.match(instance.name)]
    if not spares:
        print(f"strip_spares: no spare cells in {args.netlist}")
        print("FAIL strip_spares")
        return 1

    # Bypass each spare flop in its scan chain: the next scan input reads the
    # spare's own scan input
    bypass = {}
    for instance in spares:
        if "SI" in instance.pins and "QN" in instance.pins and instance.pins["QN"]:
            bypass[instance.pins["QN"]] = instance.pins["SI"]

    # Drop the spare instances
    text = Path(args.netlist).read_text()
    names = {instance.name for instance in spares}
    kept = []
    removed = 0
    for statement in re.split(r"(?<=;)", text):
        match = re.match(r"\s*(\S+)\s+(\\?\S+)\s*\(", statement)
        if match and match.group(2).lstrip("\\") in names:
            removed += 1
            continue
        kept.append(statement)
    text = "".join(kept)
    if removed != len(spares):
        print(f"strip_spares: {removed} of {len(spares)} spare instances found in the text")
        print("FAIL strip_spares")
        return 1

    # Reconnect the chain, following bypasses that run through several spares
    for net in bypass:
        source = bypass[net]
        while source in bypass:
            source = bypass[source]
        text = re.sub(rf"\.SI\(\s*{re.escape(net)}\s*\)", lambda _: f".SI({source} )", text)
    Path(args.out).write_text(text)
    print(f"strip_spares: {removed} spare cells removed, {len(bypass)} spare flops bypassed in their chains, "
          f"{args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
