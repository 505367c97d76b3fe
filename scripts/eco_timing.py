#!/usr/bin/env python3
"""Timing of the ECO's changed paths against the base"""

import argparse
import sys
from pathlib import Path

CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
CHECKS = {"max": "setup", "min": "hold"}


def read_table(path, columns):
    """Rows of a session's table as dicts; a missing file or a line of the wrong width fails."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise ValueError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns) or fields[0] not in CHECKS:
            raise ValueError(f"{path}: cannot read the line '{line}'")
        rows.append(dict(zip(columns, fields)))
    return rows


def slack(text):
    return None if text == "-" else float(text)


def show(value):
    return "-" if value is None else f"{value:+.1f}"


def endpoints(args):
    """List every endpoint of the revision's tables once, for the base's sessions."""
    found = set()
    for path in args.tables:
        for row in read_table(path, REVISION_COLUMNS):
            found.add((row["check"], row["endpoint"]))
    if not found:
        print("eco timing: FAIL: no path through a changed net in any table")
        return 1
    Path(args.out).write_text("".join(f"{check}\t{endpoint}\n" for check, endpoint in sorted(found)))
    print(f"eco timing: {len(found)} endpoints for the base")
    return 0


REVISION_COLUMNS = ["check", "endpoint", "slack", "endpoint_slack", "net", "startpoint"]
BASE_COLUMNS = ["check", "endpoint", "slack"]


def table(args):
    folder = Path(args.dir)
    summary = []
    detail = {}
    misses = []
    for corner in CORNERS:
        for mode in MODES:
            revision = read_table(folder / f"revision_{corner}_{mode}.tsv", REVISION_COLUMNS)
            base = {(row["check"], row["endpoint"]): slack(row["slack"])
                    for row in read_table(folder / f"base_{corner}_{mode}.tsv", BASE_COLUMNS)}
            for check, name in CHECKS.items():
                rows = [row for row in revision if row["check"] == check]
                for row in rows:
                    value = slack(row["slack"])
                    before = base.get((check, row["endpoint"]))
                    detail.setdefault((name, row["endpoint"]), {})[(corner, mode)] = (value, before, row["net"])
                    if value is not None and value < 0:
                        misses.append(f"{name} {corner} {mode} {row['endpoint']} {value:+.1f} ps through {row['net']}")
                timed = [row for row in rows if slack(row["slack"]) is not None]
                if timed:
                    worst = min(timed, key=lambda row: float(row["slack"]))
                    summary.append((corner, mode, name, len(rows), float(worst["slack"]), slack(worst["endpoint_slack"]),
                                    base.get((check, worst["endpoint"])), worst["endpoint"], worst["net"]))
                else:
                    summary.append((corner, mode, name, len(rows), None, None, None, "-", "-"))

    lines = [f"paths through the changed nets of {folder}, slack in ps: the worst path through a changed net,",
             "the worst path of any kind to the same endpoint in the revision, and in the base", "",
             f"{'corner':6s} {'mode':5s} {'check':5s} {'endpoints':>9s} {'through':>9s} {'endpoint':>9s} {'base':>9s}"
             "  endpoint (net)"]
    for corner, mode, name, count, worst, endpoint_worst, before, endpoint, net in summary:
        lines.append(f"{corner:6s} {mode:5s} {name:5s} {count:9d} {show(worst):>9s} {show(endpoint_worst):>9s} "
                     f"{show(before):>9s}  {endpoint} ({net})")
    lines += ["", f"misses {len(misses)}"] + [f"  {miss}" for miss in misses]
    lines += ["", "every endpoint, revision / base at each corner and mode"]
    heading = "  ".join(f"{corner}_{mode}" for corner in CORNERS for mode in MODES)
    lines.append(f"{'check':5s} {'endpoint':60s} {heading}")
    for (name, endpoint), values in sorted(detail.items()):
        cells = []
        for corner in CORNERS:
            for mode in MODES:
                value, before, _ = values.get((corner, mode), (None, None, None))
                cells.append(f"{show(value)}/{show(before)}")
        lines.append(f"{name:5s} {endpoint:60s} {'  '.join(cells)}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    if not detail:
        print("eco timing: FAIL: no path through a changed net")
        return 1
    for corner, mode, name, count, worst, _, before, endpoint, net in summary:
        print(f"eco timing: {corner} {mode} {name}: {count} endpoints, worst {show(worst)} ps "
              f"(base {show(before)} ps) at {endpoint}")
    if misses:
        for miss in misses[:20]:
            print(f"eco timing: FAIL: {miss}")
        return 1
    print(f"eco timing: PASS, report {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("endpoints", help="list the revision's endpoints for the base's sessions")
    listing.add_argument("--out", required=True)
    listing.add_argument("tables", nargs="+")
    report = commands.add_parser("table", help="write the table of both layouts' sessions")
    report.add_argument("--dir", required=True, help="folder of revision_CORNER_MODE.tsv and base_CORNER_MODE.tsv")
    report.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return endpoints(args) if args.command == "endpoints" else table(args)
    except (OSError, ValueError) as error:
        print(f"eco timing: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
