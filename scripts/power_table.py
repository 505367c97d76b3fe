#!/usr/bin/env python3
"""Power of sign-off runs side by side"""

import argparse
import csv
import json
import shlex
import sys
from pathlib import Path

from added_cells import kind_of

# Rows from the sign-off report, in mW
FIGURES = (
    ("total", "power_mw"),
    ("macros", "macro_power_mw"),
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
)
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
INSTANCE_KINDS = (("hold buffers", "hold"), ("clock-tree buffers", "clock"), ("instance table", "all"))


def fail(message):
    raise SystemExit(f"power_table: {message}")


def named(argument, option):
    name, equals, path = argument.partition("=")
    if not equals or not name or not path:
        fail(f"{option} {argument!r} is not NAME=PATH")
    return name, Path(path)


def read_report(path):
    if not path.is_file():
        fail(f"missing report {path}")
    try:
        figures = json.loads(path.read_text()).get("figures")
    except (json.JSONDecodeError, AttributeError) as error:
        fail(f"{path} is not a sign-off report: {error}")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    values = {}
    for label, key in FIGURES:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path} lacks the figure {key}" if value is None else f"{path}: {key} is not a number: {value!r}")
        values[label] = float(value)
    values["standard cells and clock"] = values["total"] - values["macros"]
    print(f"power_table: read {path}", file=sys.stderr)
    return values


def read_instances(path):
    """Sum the power of hold and clock-tree buffers in a run's per-instance table."""
    if not path.is_file():
        fail(f"missing instance table {path}")
    sums = {kind: 0.0 for _, kind in INSTANCE_KINDS}
    counts = {kind: 0 for _, kind in INSTANCE_KINDS}
    with path.open(newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header is None or tuple(header) != COLUMNS:
            fail(f"{path}: header {header} is not {' '.join(COLUMNS)}")
        lines = 0
        for number, row in enumerate(rows, 2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields, {len(COLUMNS)} expected")
            try:
                power = float(row[5]) * 1000
            except ValueError:
                fail(f"{path}:{number}: total_w {row[5]!r} is not a number")
            lines += 1
            sums["all"] += power
            counts["all"] += 1
            kind = kind_of(row[0], row[1])
            if kind in sums:
                sums[kind] += power
                counts[kind] += 1
    if lines == 0:
        fail(f"{path} lists no instance")
    print(f"power_table: read {path}, {lines} instances", file=sys.stderr)
    return sums, counts


def change(value, base):
    if base == 0:
        return f"{value - base:+.3f}", ""
    return f"{value - base:+.3f}", f"{100 * (value - base) / base:+.1f}"


def columns(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])])
            .rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=REPORT", help="a run's name and its report.json")
    parser.add_argument("--instances", action="append", default=[], metavar="NAME=TSV",
                        help="the per-instance power table of the run of that name")
    parser.add_argument("--out", type=Path, help="file to write as well as standard output")
    args = parser.parse_args()

    # Read every run and its instance table
    runs = [named(argument, "run") for argument in args.runs]
    names = [name for name, _ in runs]
    if len(set(names)) != len(names):
        fail(f"run names repeat: {' '.join(names)}")
    reports = {name: read_report(path) for name, path in runs}
    tables = {}
    for argument in args.instances:
        name, path = named(argument, "--instances")
        if name not in reports:
            fail(f"--instances names run {name}, which is not among {' '.join(names)}")
        tables[name] = (path, read_instances(path))

    # Lay out the groups with the change against the first run
    base = names[0]
    heading = ["mW"] + [column for name in names for column in
                        ([name] if name == base else [name, "change mW", "change %"])]
    rows = [heading]
    labels = ["total", "macros", "standard cells and clock", "clock network", "sequential", "combinational",
              "internal", "switching", "leakage"]
    for label in labels:
        row = [label]
        for name in names:
            value = reports[name][label]
            row.append(f"{value:.3f}")
            if name != base:
                row.extend(change(value, reports[base][label]))
        rows.append(row)

    for label, kind in INSTANCE_KINDS if tables else ():
        power_row, count_row = [label], [f"{label}, count"]
        for name in names:
            entry = tables.get(name)
            power = entry[1][0][kind] if entry else None
            count = entry[1][1][kind] if entry else None
            power_row.append(f"{power:.3f}" if entry else "")
            count_row.append(f"{count:,}" if entry else "")
            if name != base:
                both = entry and base in tables
                power_row.extend(change(power, tables[base][1][0][kind]) if both else ("", ""))
                count_row.extend((f"{count - tables[base][1][1][kind]:+,}", "") if both else ("", ""))
        rows.extend([power_row, count_row])

    text = ["Power by group, mW", ""]
    text.extend(f"{name:<12} report     {path}" for name, path in runs)
    text.extend(f"{name:<12} instances  {path}" for name, (path, _) in tables.items())
    text.append("")
    text.extend(columns(rows))
    text.append("")
    text.append("Standard cells and clock is the total less the macros.")
    print("\n".join(text))
    if args.out:
        command = shlex.join(["python3", "scripts/power_table.py", *sys.argv[1:]])
        args.out.write_text(f"Generated by scripts/power_table.py: {command}\n\n" + "\n".join(text) + "\n")
        print(f"power_table: wrote {args.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
