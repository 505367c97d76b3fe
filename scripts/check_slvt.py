#!/usr/bin/env python3
"""SLVT share of the placed instances"""

import argparse
import re
from pathlib import Path

from pending import exit_with

LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    text = args.def_file.read_text()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"slvt: no COMPONENTS section in {args.def_file}")
    counts = {"SL": 0, "L": 0, "R": 0}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not flavour or PHYSICAL.match(master):
            continue
        counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"slvt: no standard cells in {args.def_file}")
    share = counts["SL"] / total
    failures = []
    if share > LIMIT:
        failures.append(f"SLVT is {100 * share:.1f}% of {total} instances, over {100 * LIMIT:.0f}%")
    checked = [f"{total} instances: SLVT {counts['SL']} ({100 * share:.1f}%), LVT {counts['L']}, RVT {counts['R']}"]
    exit_with("slvt_share", failures, checked)


if __name__ == "__main__":
    main()
