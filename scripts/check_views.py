#!/usr/bin/env python3
"""Block views: pins and corner order of the timing views"""

import argparse
import re
import statistics
from pathlib import Path

from pending import exit_with

# Slowest first
CORNERS = ["ss", "tt", "ff"]


def lef_pins(path):
    text = path.read_text()
    if not re.search(r"^MACRO \S+", text, re.M):
        raise SystemExit(f"views: {path} holds no MACRO")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            pins[name] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    return pins


def clock_to_output(path):
    """Each pin's direction and, for outputs, the least clock-to-output delay of its rising-edge arcs."""
    text = path.read_text()
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    if not starts:
        raise SystemExit(f"views: {path} has no pins")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            raise SystemExit(f"views: pin {name} of {path} has no direction")
        delays = []
        for arc in re.split(r"timing\(\)\s*\{", body)[1:]:
            if "timing_type : rising_edge;" not in arc:
                continue
            for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(\"([\d.eE+-]+)", arc):
                delays.append(float(table))
        pins[name] = (direction.group(1), min(delays) if delays else None)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("views", nargs=3, type=Path, help="the timing views at SS, TT and FF")
    args = parser.parse_args()

    failures = []
    checked = []
    lef = lef_pins(args.lef)
    views = {corner: clock_to_output(path) for corner, path in zip(CORNERS, args.views)}
    for corner, pins in views.items():
        directions = {name: direction for name, (direction, _) in pins.items()}
        if directions != lef:
            missing = sorted(set(lef) ^ set(directions))[:5]
            changed = sorted(name for name in set(lef) & set(directions) if lef[name] != directions[name])[:5]
            failures.append(f"the {corner} view's pins differ from the LEF's: {missing or changed}")
    checked.append(f"{len(lef)} signal pins in the LEF and in each view")

    # Clock-to-output must fall from SS to FF on every registered output
    outputs = sorted(name for name, (_, delay) in views["ss"].items() if delay is not None)
    if not outputs:
        failures.append("no output has a clock-to-output arc")
    for slow, fast in zip(CORNERS, CORNERS[1:]):
        wrong = [name for name in outputs
                 if views[fast].get(name, (None, None))[1] is None or views[fast][name][1] >= views[slow][name][1]]
        if wrong:
            failures.append(f"{len(wrong)} outputs are not faster at {fast} than at {slow}, such as {wrong[0]}")
    for corner in CORNERS:
        delays = [views[corner][name][1] for name in outputs if views[corner].get(name, (None, None))[1] is not None]
        if delays:
            checked.append(f"{corner}: clock-to-output of {len(delays)} outputs, median {statistics.median(delays):.1f} ps")
    exit_with("views", failures, checked)


if __name__ == "__main__":
    main()
