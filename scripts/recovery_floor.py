#!/usr/bin/env python3
"""Recovery floor report"""

import argparse
import math
import sys
from pathlib import Path

BANDS = [(0, 50), (50, 100), (100, 150), (150, 200), (200, 300), (300, 500), (500, math.inf)]


def fail(message):
    print(f"recovery_floor: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    value = float(text)
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def read_pairs(path):
    """Read an endpoints.txt of the correlation: endpoint, estimated and extracted slack."""
    if not path.is_file():
        fail(f"no endpoint table at {path}")
    ends = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "endpoint":
            continue
        if len(fields) != 3:
            fail(f"{path}: cannot read '{line}'")
        try:
            estimated, extracted = number(fields[1]), number(fields[2])
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
        if estimated is not None and extracted is not None:
            ends[fields[0]] = (estimated, extracted)
    if not ends:
        fail(f"{path} holds no timed endpoint")
    return ends


def read_recovered(path):
    """Read the recovery's endpoint slacks and the floor from their header."""
    if not path.is_file():
        fail(f"no recovery table at {path}")
    lines = path.read_text().splitlines()
    if not lines or "floor" not in lines[0]:
        fail(f"{path} gives no floor in its first line")
    try:
        floor = float(lines[0].split("floor")[1])
    except ValueError:
        fail(f"{path}: cannot read the floor in '{lines[0]}'")
    ends = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}: cannot read '{line}'")
        try:
            slack = number(fields[1])
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
        if slack is not None:
            ends[fields[0]] = slack
    if not ends:
        fail(f"{path} holds no timed endpoint")
    return floor, ends


def spread(ends, rank, limit):
    """Span, error spread and misses of the worst extracted endpoints."""
    worst = sorted(ends.items(), key=lambda item: item[1][1])[:rank]
    errors = [estimated - extracted for _, (estimated, extracted) in worst]
    mean = sum(errors) / len(errors)
    deviation = math.sqrt(sum((error - mean) ** 2 for error in errors) / len(errors))
    misses = sum(1 for error in errors if abs(error) > limit)
    return worst[0][1][1], worst[-1][1][1], deviation, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--route", type=Path, required=True, help="6_droute/rc/endpoints.txt")
    parser.add_argument("--eco", type=Path, required=True, help="7_eco/rc/endpoints.txt")
    parser.add_argument("--recovered", type=Path, required=True, help="7_eco/recover_endpoints.txt")
    parser.add_argument("--rank", type=int, default=200)
    parser.add_argument("--limit", type=float, default=10.0, help="slack limit of the correlation, ps")
    parser.add_argument("--window", type=float, default=150.0, help="reach above the worst endpoints, ps")
    parser.add_argument("--near", type=float, default=20.0, help="reach above the floor, ps")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    route = read_pairs(args.route)
    eco = read_pairs(args.eco)
    floor, recovered = read_recovered(args.recovered)
    print(f"recovery_floor: {len(route)} route-stage, {len(eco)} ECO and {len(recovered)} recovered endpoints")
    lines = []

    # Route stage: the worst endpoints and the error by slack band
    low, high, deviation, misses = spread(route, args.rank, args.limit)
    lines.append(f"Route stage, {args.rank} worst extracted endpoints: {low:.1f} to {high:.1f} ps,"
                 f" error deviation {deviation:.2f} ps, {misses} past {args.limit:g} ps")
    worst = min(extracted for _, extracted in route.values())
    lines += ["", "Estimated minus extracted by extracted slack above the worst", "",
              f"{'band ps':<12} {'ends':>7} {'deviation':>10} {'past limit':>11}"]
    for start, end in BANDS:
        errors = [estimated - extracted for estimated, extracted in route.values()
                  if start <= extracted - worst < end]
        if not errors:
            continue
        mean = sum(errors) / len(errors)
        spread_ps = math.sqrt(sum((error - mean) ** 2 for error in errors) / len(errors))
        past = sum(1 for error in errors if abs(error) > args.limit)
        label = f"{start}-{end}" if math.isfinite(end) else f"{start}+"
        lines.append(f"{label:<12} {len(errors):>7} {spread_ps:>10.2f} {100 * past / len(errors):>10.1f}%")

    # Compare the worst endpoints with those that a recovery would bring among them first
    rate_inside = misses / args.rank
    above = [abs(estimated - extracted) > args.limit for estimated, extracted in route.values()
             if high < extracted <= high + args.window]
    rate_above = sum(above) / len(above) if above else 0.0
    lines.append(f"past the limit: {100 * rate_inside:.1f}% of the {args.rank} worst, {100 * rate_above:.1f}%"
                 f" of the {len(above)} endpoints up to {args.window:g} ps above them")
    if rate_above > rate_inside:
        allowed = 0.5 / (rate_above - rate_inside)
        lines.append(f"endpoints brought among the {args.rank} worst that add half a miss: {allowed:.1f}")

    # Recovery: the endpoints that it brought near the floor, and their shift on the final extraction
    near = []
    for name, slack in recovered.items():
        if name in route and name in eco and slack < floor + args.near and slack < route[name][1] - 1.0:
            near.append(eco[name][1] - slack)
    lines += ["", f"Setup floor {floor:.2f} ps; endpoints that the recovery brought within {args.near:g} ps of it:"
              f" {len(near)}"]
    for drop in (5.0, args.limit):
        count = sum(1 for shift in near if shift < -drop)
        lines.append(f"  ending more than {drop:g} ps lower on the final extraction: {count}")

    # ECO stage: the same figures as at the route stage
    low, high, deviation, misses = spread(eco, args.rank, args.limit)
    lines += ["", f"ECO stage, {args.rank} worst extracted endpoints: {low:.1f} to {high:.1f} ps,"
              f" error deviation {deviation:.2f} ps, {misses} past {args.limit:g} ps"]

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"recovery_floor: wrote {args.out}")


if __name__ == "__main__":
    main()
