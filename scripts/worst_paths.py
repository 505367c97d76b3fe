#!/usr/bin/env python3
"""Worst timing paths of a sign-off run"""

import argparse
import re
import shlex
import sys
from pathlib import Path

# Setup is read at the slow corner and hold at the fast one
CHECKS = (("setup", "SS", "setup.rpt", "max"), ("hold", "FF", "hold.rpt", "min"))
MODES = ("func", "shift")

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")


def corner_folder(mode_folder, corner):
    """Find a corner's folder, whatever case the run wrote its name in."""
    if mode_folder.is_dir():
        for folder in sorted(mode_folder.iterdir()):
            if folder.is_dir() and folder.name.lower() == corner.lower():
                return folder
    return mode_folder / corner


def unit(name, kind):
    """Name the block's unit that a start or end point lies in."""
    if "port" in kind:
        return "port"
    path = []
    for segment in name.split("."):
        path.append(segment)
        if segment.startswith("u_"):
            return ".".join(path)
    return "top"


def point(lines, index, label):
    """Read a start or end point and the description that may follow on the next line."""
    text = lines[index][len(label):].strip()
    name, _, kind = text.partition(" ")
    if not kind and index + 1 < len(lines) and lines[index + 1].strip().startswith("("):
        kind = lines[index + 1].strip()
    return name, kind


def parse(report, path_type):
    """Read every path of a timing report, as start, end, group and slack in ns."""
    if not report.is_file():
        raise SystemExit(f"worst_paths: missing report {report}")
    lines = report.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise SystemExit(f"worst_paths: no path in {report}")

    paths = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else len(lines)
        path = {"line": first + 1}
        path["start"], start_kind = point(lines, first, "Startpoint:")
        for index in range(first + 1, last):
            line = lines[index]
            if line.startswith("Endpoint:"):
                path["end"], end_kind = point(lines, index, "Endpoint:")
                path["end_unit"] = unit(path["end"], end_kind)
            elif line.startswith("Path Group:"):
                path["group"] = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                path["type"] = line.split(":", 1)[1].strip()
            elif SLACK.match(line):
                path["slack"] = float(SLACK.match(line).group(1))
        missing = [key for key in ("end", "group", "type", "slack") if key not in path]
        if missing or not path["start"]:
            raise SystemExit(f"worst_paths: {report}:{first + 1}: path without {', '.join(missing or ['startpoint'])}")
        if path["type"] != path_type:
            raise SystemExit(f"worst_paths: {report}:{first + 1}: path type {path['type']}, expected {path_type}")
        path["start_unit"] = unit(path["start"], start_kind)
        paths.append(path)
    return paths


def table(paths):
    """Lay out paths as aligned columns of plain text."""
    rows = [("slack ps", "group", "from unit", "to unit", "startpoint", "endpoint")]
    for path in paths:
        rows.append((f"{path['slack'] * 1000:+.1f}", path["group"], path["start_unit"], path["end_unit"],
                     path["start"], path["end"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [row[0].rjust(widths[0])] + [cell.ljust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


def sources(arguments):
    """Pair each mode with its run folder: MODE=FOLDER, or a bare folder for both modes."""
    pairs = []
    for argument in arguments:
        mode, equals, folder = argument.partition("=")
        if not equals:
            pairs.extend((each, Path(argument)) for each in MODES)
        elif mode in MODES:
            pairs.append((mode, Path(folder)))
        else:
            raise SystemExit(f"worst_paths: unknown mode {mode!r} in {argument!r}, expected one of {', '.join(MODES)}")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="[MODE=]FOLDER",
                        help="sign-off output folder, such as build/signoff/sru, for one mode or for both")
    parser.add_argument("--count", type=int, default=5, help="paths of each kind")
    parser.add_argument("--out", type=Path, help="file to write; standard output otherwise")
    args = parser.parse_args()

    text = []
    for mode, folder in sources(args.runs):
        for check, corner, name, path_type in CHECKS:
            report = corner_folder(folder / "timing" / mode, corner) / name
            paths = parse(report, path_type)
            print(f"worst_paths: {report}: {len(paths)} paths", file=sys.stderr)
            worst = sorted(paths, key=lambda path: path["slack"])[:args.count]
            if text:
                text.append("")
            text.append(f"{mode}, {check} at {corner}, {len(worst)} worst paths ({report})")
            text.extend(table(worst))

    if args.out:
        command = shlex.join(["python3", "scripts/worst_paths.py", *sys.argv[1:]])
        args.out.write_text(f"Generated by scripts/worst_paths.py: {command}\n\n" + "\n".join(text) + "\n")
        print(f"worst_paths: wrote {args.out}", file=sys.stderr)
    else:
        print("\n".join(text))


if __name__ == "__main__":
    main()
