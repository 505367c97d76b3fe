#!/usr/bin/env python3
"""Driver slew and delay per fF of the data nets, and the slack error that they let through"""

import argparse
import math
import random
import re
import statistics
import sys
from pathlib import Path

COLUMNS = ["net", "driver", "cell", "input", "estimated_input_slew_ps", "extracted_input_slew_ps",
           "estimated_slew_ps", "extracted_slew_ps", "estimated_load_ff", "extracted_load_ff",
           "estimated_wire_ff", "extracted_wire_ff", "estimated_slack_ps", "extracted_slack_ps",
           "estimated_delay_per_ff", "extracted_delay_per_ff", "worst"]
PERCENTILES = [10, 50, 90, 99]

# The slack limit of the worst endpoints, estimated against extracted, in ps
SLACK_LIMIT = 10.0

# Slack error of an endpoint over the sum of its stages' load delay errors
GAIN = 1.19
DRAWS = 100


def fail(message):
    raise SystemExit(f"sensitivity: {message}")


def read_rows(path):
    """Rows of sensitivity.txt, one a data net."""
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    rows = []
    with path.open() as handle:
        header = None
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if header is None:
                if fields != COLUMNS:
                    fail(f"{path}:{number}: unexpected columns {fields}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for column in COLUMNS[4:12]:
                if row[column] != "-":
                    try:
                        row[column] = float(row[column])
                    except ValueError:
                        fail(f"{path}:{number}: '{row[column]}' in {column} is not a number")
            for column in COLUMNS[12:16]:
                row[column] = None if row[column] == "-" else float(row[column])
            if row["worst"] not in ("0", "1"):
                fail(f"{path}:{number}: worst is '{row['worst']}'")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no nets")
    return rows


def read_paths(path, count):
    """The nets on the path to each of the worst extracted endpoints, worst first."""
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    paths = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("endpoint "):
                continue
            fields = line.split()
            if len(fields) not in (2, 3):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                slack = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[1]}' is not a number")
            paths.append((slack, fields[0], fields[2].split(",") if len(fields) == 3 else []))
    if not paths:
        fail(f"{path} holds no paths")
    return sorted(paths)[:count] if count else sorted(paths)


def percentiles(values):
    if len(values) < 2:
        return [float("nan")] * len(PERCENTILES)
    cuts = statistics.quantiles(values, n=100, method="inclusive")
    return [cuts[p - 1] for p in PERCENTILES]


def scatter(rows, long_ff):
    """Extracted over estimated wire of the long nets and of the short ones."""
    measured = [row for row in rows if row["extracted_wire_ff"] != "-"]
    if not measured:
        fail("no net has an extracted wire: give --scatter a table with its extraction")
    long_nets = [row["extracted_wire_ff"] / row["estimated_wire_ff"] for row in measured if row["estimated_wire_ff"] >= long_ff]
    short_nets = [row["extracted_wire_ff"] / row["estimated_wire_ff"] for row in measured if 0.1 <= row["estimated_wire_ff"] < long_ff]
    if len(long_nets) < 100 or len(short_nets) < 100:
        fail(f"too few nets to measure the scatter: {len(long_nets)} long and {len(short_nets)} short")
    return long_nets, short_nets


def predict(candidates, by_name, long_nets, short_nets, long_ff, endpoints, bound):
    """Draw each net's extracted wire from the scatter of nets of its size, take the worst endpoints
    on the drawn extraction, and count those whose error passes the limit. The endpoints are those
    that the estimate puts within reach of the worst, so that the draw chooses the worst as the
    extraction does."""
    centre = statistics.median(long_nets)
    draw = random.Random(1)
    ends = []
    for slack, _, nets in candidates:
        terms = []
        for net in nets:
            row = by_name.get(net)
            if row is None or row["estimated_wire_ff"] < 0.1:
                continue
            term = row["estimated_load_delay_ps"]
            terms.append((net, term if bound is None else min(term, bound), row["estimated_wire_ff"] >= long_ff))
        ends.append((slack, terms))
    counts = []
    for _ in range(DRAWS):
        ratio = {}
        drawn = []
        for slack, terms in ends:
            error = 0.0
            for net, term, long_net in terms:
                if net not in ratio:
                    ratio[net] = draw.choice(long_nets if long_net else short_nets) - centre
                error += term * ratio[net]
            error *= GAIN
            drawn.append((slack - error, error))
        drawn.sort()
        counts.append(sum(1 for _, error in drawn[:endpoints] if abs(error) > SLACK_LIMIT))
    return statistics.mean(counts), min(counts), max(counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="sensitivity.txt of scripts/sensitivity.tcl")
    parser.add_argument("--estimate-paths", required=True, help="sensitivity_estimate_paths.txt of scripts/sensitivity.tcl")
    parser.add_argument("--paths", help="sensitivity_paths.txt of scripts/sensitivity.tcl, where the table has an extraction")
    parser.add_argument("--scatter", help="sensitivity.txt of an earlier layout with its extraction, whose scatter to draw from")
    parser.add_argument("--endpoints", type=int, default=200, help="worst endpoints to judge")
    parser.add_argument("--long-ff", type=float, default=1.5, help="estimated wire of the nets whose scatter is measured apart, fF")
    parser.add_argument("--bound-ps", type=float, default=None, help="load delay bound to count drivers against, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the drivers, without tie cells, which drive a constant
    rows = [row for row in read_rows(args.table) if not row["cell"].startswith("TIE")]
    candidates = read_paths(args.estimate_paths, None)
    paths = read_paths(args.paths, args.endpoints) if args.paths else candidates[:args.endpoints]
    print(f"sensitivity: {len(rows)} data nets, {len(candidates)} endpoints near the worst on the estimate")

    # Give each driver its load delay, delay per fF times wire
    for row in rows:
        for kind in ("estimated", "extracted"):
            slope = row[f"{kind}_delay_per_ff"]
            row[f"{kind}_load_delay_ps"] = "-" if slope is None or row[f"{kind}_wire_ff"] == "-" else slope * row[f"{kind}_wire_ff"]
            row[f"{kind}_delay_per_ff"] = "-" if slope is None else slope

    # Measure the scatter, on this layout or an earlier one
    long_nets, short_nets = scatter(read_rows(args.scatter) if args.scatter else rows, args.long_ff)
    low, median, high = percentiles(long_nets)[:3]
    source = args.scatter or args.table
    print(f"sensitivity: scatter of {len(long_nets)} nets of {args.long_ff} fF and more in {source}:"
          f" {low:.3f} {median:.3f} {high:.3f} (10th, 50th, 90th percentile)")

    # Predict the misses as laid out and with the load delay held to the bound
    by_name = {row["net"]: row for row in rows}
    predicted = {None: predict(candidates, by_name, long_nets, short_nets, args.long_ff, args.endpoints, None)}
    if args.bound_ps is not None:
        predicted[args.bound_ps] = predict(candidates, by_name, long_nets, short_nets, args.long_ff, args.endpoints, args.bound_ps)

    # Report the distributions over all data nets and over the nets to the worst endpoints
    worst_nets = {net for _, _, nets in paths for net in nets}
    which = "extracted" if args.paths else "estimated"
    groups = {"all data nets": rows,
              f"nets to the {len(paths)} worst {which} endpoints": [by_name[net] for net in worst_nets if net in by_name]}
    lines = [f"# sensitivity of {args.table}", ""]
    lines.append(f"scatter of {len(long_nets)} nets of {args.long_ff} fF and more in {source}: {low:.3f} {median:.3f} {high:.3f}"
                 f" (10th, 50th, 90th percentile), half-width {(high - low) / 2:.3f}")
    lines.append("")
    lines.append(f"{'group':<42} {'kind':<10} {'figure':<16} " + " ".join(f"{'p' + str(p):>8}" for p in PERCENTILES))
    for title, members in groups.items():
        for kind in ("estimated", "extracted"):
            for figure, key in (("slew ps", f"{kind}_slew_ps"), ("delay per fF ps", f"{kind}_delay_per_ff"),
                                ("load delay ps", f"{kind}_load_delay_ps")):
                values = [row[key] for row in members if row[key] != "-"]
                if values:
                    lines.append(f"{title:<42} {kind:<10} {figure:<16} " + " ".join(f"{value:8.1f}" for value in percentiles(values)))
    lines.append("")
    if args.bound_ps is not None:
        for title, members in groups.items():
            count = sum(1 for row in members if row["estimated_load_delay_ps"] > args.bound_ps)
            lines.append(f"{title}: {count} of {len(members)} over a load delay of {args.bound_ps} ps on the estimate")
        lines.append("")
    long_counts = sorted(sum(1 for net in nets if net in by_name and by_name[net]["estimated_wire_ff"] >= args.long_ff)
                         for _, _, nets in paths)
    lines.append(f"nets of {args.long_ff} fF and more on a worst path: {statistics.median(long_counts):.0f} in the median,"
                 f" {long_counts[len(long_counts) * 9 // 10]} at the 90th percentile")
    for bound, (mean, least, most) in predicted.items():
        title = "as laid out" if bound is None else f"load delay held to {bound} ps"
        lines.append(f"predicted endpoints over {SLACK_LIMIT} ps, {title}: {mean:.1f} of {args.endpoints}"
                     f" ({least} to {most} in {DRAWS} draws)")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))


if __name__ == "__main__":
    sys.exit(main())
