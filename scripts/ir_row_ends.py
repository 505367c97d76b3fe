#!/usr/bin/env python3
"""Static IR drop at the row ends beyond the supply vias"""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY_V = 0.7


def log(message):
    print(f"ir-row-ends: {message}", flush=True)


def fail(message):
    print(f"ir-row-ends: FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_run(folder, net):
    """Pin drops, instance power and the rail vias of one sign-off IR run."""
    voltage_file = folder / "ir" / f"{net}.voltage.csv"
    current_file = folder / "ir" / f"{net}.current.csv"
    power_file = folder / "power" / "instances.tsv"
    for path in (voltage_file, current_file, power_file):
        if not path.is_file():
            fail(f"no {path}")

    # Read each instance's supply pin and its voltage
    pins = {}
    with voltage_file.open() as handle:
        for row in csv.DictReader(handle):
            name = plain(row["Instance"])
            if name not in pins:
                pins[name] = (float(row["X location"]), round(float(row["Y location"]), 3), float(row["Voltage"]))
    if not pins:
        fail(f"{voltage_file} lists no pin")

    # Turn voltages into drops, from the supply or up from ground
    mean = sum(volts for _, _, volts in pins.values()) / len(pins)
    reference = SUPPLY_V if mean > SUPPLY_V / 2 else 0.0
    pins = {name: (x, rail, abs(reference - volts)) for name, (x, rail, volts) in pins.items()}

    # Read each instance's power from the workload
    power = {}
    with power_file.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{power_file} has the header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[plain(fields[0])] = (fields[1], float(fields[-1]))
    missing = [name for name in pins if name not in power]
    if missing:
        fail(f"{len(missing)} instances of {voltage_file.name} have no power, {missing[0]} first")

    # Find the vias from the M2 rails up, rail by rail
    vias = defaultdict(set)
    with current_file.open() as handle:
        for row in csv.reader(handle):
            if row[0] == "M2" and row[3] == "M3":
                vias[round(float(row[2]), 3)].add(float(row[1]))
    if not vias:
        fail(f"{current_file} has no via from M2 to M3")
    return pins, power, {rail: sorted(xs) for rail, xs in vias.items()}


def row_ends(pins, vias):
    """Each stretch of rail between a row end and the nearest via, keyed by rail and end."""
    ends = {}
    for name, (x, rail, _) in pins.items():
        side = re.match(r"PHY_EDGE_ROW_\d+_\d+_(Left|Right)_", name)
        if not side or rail not in vias:
            continue
        xs = vias[rail]
        if side.group(1) == "Left":
            index = bisect.bisect_right(xs, x)
            if index < len(xs):
                ends[(rail, x)] = (x, xs[index])
        else:
            index = bisect.bisect_left(xs, x)
            if index > 0:
                ends[(rail, x)] = (xs[index - 1], x)
    return ends


def kind(name):
    if name.startswith("clkbuf"):
        return "clock buffer"
    if name.startswith(("rebuffer", "split")):
        return "repair buffer"
    if name.startswith("hold"):
        return "hold buffer"
    if "$_" in name:
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--top", type=int, default=8, help="row ends listed for each run")
    parser.add_argument("--min-uw", type=float, default=5.0, help="list the cells above this power on each row end")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run that holds ir/ and power/")
    args = parser.parse_args()

    runs = {}
    for item in args.runs:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"give the run as LABEL=FOLDER, not {item}")
        log(f"reading {label} from {folder}")
        runs[label] = read_run(Path(folder), args.net)

    # Give each run's worst pin and its worst row ends
    members = {}
    listed = []
    for label, (pins, power, vias) in runs.items():
        name, (x, rail, drop) = max(pins.items(), key=lambda item: item[1][2])
        total = sum(watts for _, watts in power.values())
        log(f"{label}: {len(pins)} instances, {total * 1e3:.2f} mW of cells, worst {args.net} pin {name} "
            f"at ({x:.3f}, {rail:.3f}) with {drop * 1e3:.2f} mV")
        ends = row_ends(pins, vias)
        if not ends:
            fail(f"{label}: no row end found beside a via")
        by_rail = defaultdict(list)
        for key, (low, high) in ends.items():
            by_rail[key[0]].append((low, high, key))
        cells = {key: [] for key in ends}
        for name, (x, rail, _) in pins.items():
            for low, high, key in by_rail.get(rail, ()):
                if low - 0.001 <= x <= high + 0.001:
                    cells[key].append(name)
        members[label] = (ends, cells)
        worst = sorted(ends, key=lambda key: -max(pins[name][2] for name in cells[key]))[:args.top]
        listed.extend(key for key in worst if key not in listed)
        log(f"{label}: {len(ends)} row ends beyond the vias, the worst {len(worst)} listed")

    # Compare the listed row ends across the runs
    print(f"{'rail_um':>8} {'from_um':>8} {'to_um':>8} {'run':>6} {'drop_mV':>8} {'power_uW':>9}  cells above {args.min_uw:g} uW")
    for key in listed:
        for label, (pins, power, _) in runs.items():
            ends, cells = members[label]
            if key not in ends:
                print(f"{key[0]:8.3f} {key[1]:8.3f} {'-':>8} {label:>6}  no such row end")
                continue
            low, high = ends[key]
            names = cells[key]
            drop = max(pins[name][2] for name in names) * 1e3
            watts = sum(power[name][1] for name in names)
            large = sorted((name for name in names if power[name][1] * 1e6 > args.min_uw), key=lambda name: -power[name][1])
            text = ", ".join(f"{name} {power[name][0]} {power[name][1] * 1e6:.1f} ({kind(name)})" for name in large)
            print(f"{key[0]:8.3f} {low:8.3f} {high:8.3f} {label:>6} {drop:8.2f} {watts * 1e6:9.1f}  {text}")
    log("done")


if __name__ == "__main__":
    main()
