#!/usr/bin/env python3
"""Data nets over the fan-out limit at each stage"""

import argparse
import re
import sys
from pathlib import Path

from pending import exit_with

STAGES = ["3_place", "4_cts", "5_route", "6_droute", "7_eco"]
NET = re.compile(r'^\s+(\S+) (\d+) (\S+) (\S*) ?(?:"(.*)"|-)\s*$')


def read_report(path):
    lines = path.read_text().splitlines()
    limit = re.match(r"^limit (\d+) loads, (\d+) pins$", lines[0]) if lines else None
    count = re.match(r"^data nets over \d+ pins (\d+)$", lines[1]) if len(lines) > 1 else None
    if not limit or not count:
        raise SystemExit(f"fanout: {path} has no limit and count lines")
    nets = []
    for line in lines[2:]:
        found = NET.match(line)
        if not found:
            raise SystemExit(f"fanout: cannot read '{line}' in {path}")
        name, pins, driver, master, reason = found.groups()
        nets.append((name, int(pins), driver, master, reason or ""))
    if len(nets) != int(count.group(1)):
        raise SystemExit(f"fanout: {path} counts {count.group(1)} nets but lists {len(nets)}")
    return int(limit.group(2)), nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", type=Path, default=Path("build/flow"))
    parser.add_argument("--stage", action="append", default=[], help="stage folder, every stage from placement on by default")
    parser.add_argument("--out", type=Path, help="file to write the table into as well")
    args = parser.parse_args()

    rows = []
    failures = []
    checked = []
    for stage in args.stage or STAGES:
        path = args.flow_dir / stage / "fanout.rpt"
        print(f"fanout: reading {path}")
        if not path.exists():
            failures.append(f"{stage} wrote no fan-out report")
            continue
        pins, nets = read_report(path)
        reasoned = [net for net in nets if net[4]]
        widest = max((net[1] for net in nets), default=0)
        rows.append((stage, len(nets), len(reasoned), widest))
        for name, count, driver, master, reason in nets:
            if not reason:
                failures.append(f"{stage}: {name} has {count} pins from {driver} ({master}) and no reason to stay over {pins}")
        checked.append(f"{stage}: {len(nets)} data nets over {pins} pins, {len(reasoned)} of them with a reason")

    lines = [f"{'stage':<10} {'nets over':>9} {'with reason':>11} {'widest':>6}"]
    lines += [f"{stage:<10} {count:>9} {reasoned:>11} {widest if count else '-':>6}" for stage, count, reasoned, widest in rows]
    print("\n".join(lines))
    if args.out:
        args.out.write_text("\n".join(lines) + "\n")
    exit_with("fanout", failures[:50] + ([f"and {len(failures) - 50} more"] if len(failures) > 50 else []), checked)


if __name__ == "__main__":
    sys.exit(main())
