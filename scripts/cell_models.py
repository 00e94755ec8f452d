#!/usr/bin/env python3
"""LVT and SLVT copies of the kit's RVT cell models"""

import argparse
import os
import re
import sys
from pathlib import Path

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies and the file list")
    args = parser.parse_args()

    # The kit models RVT cells only. The flavours share function and pins, so
    # the LVT and SLVT modules are the RVT text under the other suffix. The
    # user-defined primitives stay in the RVT file alone.
    model_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = []
    for group in GROUPS:
        found = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            print(f"cell_models: expected one {group} model file, found {len(found)}")
            return 1
        files.append(str(found[0]))
        text = found[0].read_text()
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        for flavour in ("L", "SL"):
            copy = out / f"{group}_{flavour}.v"
            copy.write_text(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
            files.append(str(copy))

    # Give taps, fill and decap cells of every flavour an empty model
    empty = model_dir / "empty.v"
    files.append(str(empty))
    for flavour in ("L", "SL"):
        copy = out / f"empty_{flavour}.v"
        copy.write_text(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", empty.read_text()))
        files.append(str(copy))
    (out / "cells.f").write_text("".join(f"-v {path}\n" for path in files))
    print(f"cell_models: {len(files)} model files listed in {out / 'cells.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
