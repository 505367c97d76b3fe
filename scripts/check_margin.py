#!/usr/bin/env python3
"""Stage setup margin"""

import argparse
import re
from pathlib import Path

from pending import exit_with

# Share of the period that setup slack must keep at each checkpoint
MARGINS = {"place": 0.10, "cts": 0.05, "route": 0.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=sorted(MARGINS))
    parser.add_argument("--period", required=True, type=float, help="core clock period in ps")
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    text = args.report.read_text()
    found = re.search(r"^worst slack max (-?[\d.]+)\s*$", text, re.M)
    if not found:
        raise SystemExit(f"margin: no line 'worst slack max' in {args.report}")
    slack = float(found.group(1))
    margin = MARGINS[args.stage] * args.period
    failures = []
    if slack < margin:
        failures.append(f"{args.stage} setup slack {slack:.1f} ps is under the margin of {margin:.1f} ps")
    exit_with(f"{args.stage}_margin", failures, [f"setup slack {slack:.1f} ps against {margin:.1f} ps"])


if __name__ == "__main__":
    main()
