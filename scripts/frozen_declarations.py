#!/usr/bin/env python3
"""Declare the frozen RTL's gated arrays packed, as the current RTL does."""

import argparse
import sys
from pathlib import Path

# Arrays whose elements the clock gates write under different clocks
DECLARATIONS = {
    "rtl/sru_ingress.sv": [
        ("logic [3:0]   fill_tile [2];", "logic [1:0][3:0]   fill_tile;"),
        ("logic [7:0]   slice_count [2];", "logic [1:0][7:0]   slice_count;"),
        ("logic [255:0] slice_map [2];", "logic [1:0][255:0] slice_map;"),
        ("logic [6:0]   landed [2][4];", "logic [1:0][3:0][6:0] landed;"),
        ("logic [3:0]   in_flight [2];", "logic [1:0][3:0]   in_flight;"),
    ],
    "rtl/sru_drain.sv": [
        ("logic [527:0] slot [SLOTS];", "logic [SLOTS-1:0][527:0] slot;"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="checkout of the frozen RTL")
    args = parser.parse_args()
    for name, changes in DECLARATIONS.items():
        path = args.folder / name
        text = path.read_text()
        for old, new in changes:
            if text.count(old) != 1:
                print(f"frozen declarations: FAIL: {path} does not declare '{old}' exactly once", file=sys.stderr)
                sys.exit(1)
            text = text.replace(old, new)
            print(f"frozen declarations: {name}: {new}")
        path.write_text(text)


if __name__ == "__main__":
    main()
