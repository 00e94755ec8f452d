#!/usr/bin/env python3
"""Digests of a built layout, to show that a rebuild equals a release"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records whose dates are left out of a digest
DATED_RECORDS = {0x0102, 0x0502}


class DigestError(Exception):
    pass


def file_digest(path):
    if not Path(path).is_file():
        raise DigestError(f"no file {path}")
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def gds_digest(path):
    """SHA-256 of a GDSII stream with the library and structure dates set to zero."""
    if not Path(path).is_file():
        raise DigestError(f"no file {path}")
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise DigestError(f"{path}: stream ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise DigestError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    else:
        raise DigestError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tile-gds", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", help="write the digests to this file")
    group.add_argument("--compare", help="compare the digests with this file")
    args = parser.parse_args()
    try:
        digests = {
            "synthesized netlist": file_digest(args.netlist),
            "layout netlist": file_digest(args.layout_netlist),
            "layout database": file_digest(args.odb),
            "GDS, dates cleared": gds_digest(args.gds),
            "tile GDS, dates cleared": gds_digest(args.tile_gds),
        }
        for label, value in digests.items():
            print(f"layout_digest: {label} {value[:16]}", flush=True)
        if args.write:
            lines = ["# Digests of the release layout, written by scripts/layout_digest.py --write"]
            lines += [f"{value}  {label}" for label, value in digests.items()]
            Path(args.write).write_text("\n".join(lines) + "\n")
            print(f"layout_digest: written to {args.write}")
            return 0
        if not Path(args.compare).is_file():
            raise DigestError(f"no reference {args.compare}")
        reference = {}
        for line in Path(args.compare).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            value, _, label = line.partition("  ")
            if not label or len(value) != 64:
                raise DigestError(f"{args.compare}: unparsed line {line!r}")
            reference[label] = value
        if sorted(reference) != sorted(digests):
            raise DigestError(f"{args.compare} lists {', '.join(sorted(reference))}")
        differ = [label for label in digests if digests[label] != reference[label]]
        for label in differ:
            print(f"layout_digest: {label} differs from the release ({reference[label][:16]})", flush=True)
        if differ:
            print("FAIL layout_digest: the rebuilt base is not the release layout")
            return 1
        print("PASS layout_digest: the rebuilt base equals the release layout")
        return 0
    except (DigestError, OSError) as error:
        print(f"layout_digest: {error}")
        print("FAIL layout_digest")
        return 1


if __name__ == "__main__":
    sys.exit(main())
