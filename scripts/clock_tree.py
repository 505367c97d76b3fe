#!/usr/bin/env python3
"""Clock tree insertion delay and skew against their targets"""

import argparse
from pathlib import Path

from pending import exit_with

INSERTION_PS = 380.0
SKEW_PS = 60.0
CORNERS = ["ss", "tt", "ff"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--extracted", action="store_true", help="fail unless the tree was timed on extracted parasitics")
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    rows = {}
    lines = args.report.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("parasitics ") or not lines[1].startswith("clock"):
        raise SystemExit(f"clock: {args.report} has no parasitics and header lines")
    parasitics = lines[0].split(None, 1)[1]
    print(f"clock: timed on {parasitics}")
    failures = []
    checked = []
    if args.extracted and not parasitics.startswith("extracted "):
        failures.append(f"the tree was timed on a {parasitics}, not on extracted parasitics")
    unloaded = None
    listed = []
    for line in lines[2:]:
        if line.startswith("unloaded clock buffers "):
            if unloaded is not None:
                raise SystemExit(f"clock: {args.report} has two sections of unloaded clock buffers")
            count = line.split()[-1]
            if not count.isdigit():
                raise SystemExit(f"clock: cannot read the count in '{line}'")
            unloaded = int(count)
            continue
        if unloaded is not None:
            fields = line.split()
            if len(fields) != 4 or fields[2] != "input":
                raise SystemExit(f"clock: cannot read the unloaded buffer line '{line}'")
            listed.append(f"{fields[0]} ({fields[1]})")
            continue
        fields = line.split()
        if len(fields) < 9:
            raise SystemExit(f"clock: cannot read the line '{line}'")
        rows[(fields[0], fields[1])] = {"sinks": int(fields[2]), "max": float(fields[5]), "skew": float(fields[7])}

    # Fail on a tree buffer that drives nothing, because it still switches every cycle
    if unloaded is None:
        failures.append("the report has no count of unloaded clock buffers")
    elif unloaded != len(listed):
        failures.append(f"the report counts {unloaded} unloaded clock buffers but lists {len(listed)}")
    elif unloaded:
        failures.append(f"{unloaded} clock buffers or inverters drive no pin: {', '.join(listed)}")
    else:
        checked.append("every clock buffer and inverter drives a pin")

    for corner in CORNERS:
        row = rows.get((args.clock, corner))
        if row is None:
            failures.append(f"no measurement of {args.clock} at {corner}")
            continue
        checked.append(f"{args.clock} at {corner}: {row['sinks']} sinks, insertion {row['max']:.1f} ps, skew {row['skew']:.1f} ps")
        if row["max"] > INSERTION_PS:
            failures.append(f"{args.clock} at {corner}: insertion {row['max']:.1f} ps over {INSERTION_PS:.0f} ps")
        if row["skew"] > SKEW_PS:
            failures.append(f"{args.clock} at {corner}: skew {row['skew']:.1f} ps over {SKEW_PS:.0f} ps")
    exit_with("clock_tree", failures, checked)


if __name__ == "__main__":
    main()
