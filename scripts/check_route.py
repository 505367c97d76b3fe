#!/usr/bin/env python3
"""Routed stage: router violations and slack"""

import argparse
import re
import sys
from pathlib import Path

from pending import pending_rows


def read_figure(text, pattern, what, source):
    found = re.search(pattern, text, re.M)
    if not found:
        raise SystemExit(f"route: no {what} in {source}")
    return found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("log", type=Path, help="the stage's log, with its 'flow: router violations' line")
    parser.add_argument("slack", type=Path, help="the stage's extracted slack report")
    args = parser.parse_args()

    log = args.log.read_text()
    violations = int(read_figure(log, r"^flow: router violations (\d+), antenna violations \d+\s*$", "router violation count", args.log))
    antennas = int(read_figure(log, r"^flow: router violations \d+, antenna violations (\d+)\s*$", "antenna count", args.log))
    slack = args.slack.read_text()
    setup = float(read_figure(slack, r"^worst slack max (-?[\d.]+)\s*$", "setup slack", args.slack))
    hold = float(read_figure(slack, r"^worst slack min (-?[\d.]+)\s*$", "hold slack", args.slack))
    print(f"route: {violations} router violations, {antennas} antenna violations, setup {setup:.1f} ps, hold {hold:.1f} ps")

    # A miss passes only where sign-off's pending list already holds it
    rows = pending_rows(args.pending)
    misses = []
    if violations or antennas:
        misses.append(("sru:routing", f"{violations} router and {antennas} antenna violations"))
    if setup < 0:
        misses.append(("sru:timing", f"setup slack {setup:.1f} ps"))
    if hold < 0:
        misses.append(("sru:timing", f"hold slack {hold:.1f} ps"))
    status = 0
    for key, text in misses:
        listed = [name for name in rows if name == key or name.startswith(key + ":")]
        if listed:
            print(f"route: {text}, pending as {', '.join(listed)}")
        else:
            print(f"route: FAIL {text}, which signoff/pending does not list")
            status = 1
    print("route: passed" if status == 0 else "route: failed")
    sys.exit(status)


if __name__ == "__main__":
    main()
