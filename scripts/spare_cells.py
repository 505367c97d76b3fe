#!/usr/bin/env python3
# Spare cell report

import argparse
import re
import sys
from pathlib import Path

import numpy

# Unit of a register: its first level and the next where that is a submodule, without generate indexes
UNIT = re.compile(r"^([^.]+)\.(?:(u_[A-Za-z0-9_]+)\.)?")


def log(message):
    print(f"spare cells: {message}", flush=True)


def fail(message):
    print(f"spare cells: FAIL: {message}", flush=True)
    sys.exit(1)


def unit_of(name):
    match = UNIT.match(name)
    if not match:
        return "top"
    head = re.sub(r"\[\d+\]$", "", match.group(1))
    return f"{head}.{match.group(2)}" if match.group(2) else head


def short(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_table(path):
    plan = {"distance": None, "types": [], "regions": {}, "flop": None}
    spares = []
    registers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "def":
                plan["def"] = fields[1]
            elif kind == "distance":
                plan["distance"] = float(fields[1])
            elif kind == "type":
                plan["types"].append(fields[1])
            elif kind == "region":
                name, units, clocks = fields[1:4]
                plan["regions"][name] = {"units": units.split(","), "clocks": clocks.split(",")}
            elif kind == "flop":
                plan["flop"] = fields[1]
            elif kind == "spare":
                name, master, x, y, clock, free = fields[1:7]
                if free not in ("0", "1"):
                    raise ValueError(free)
                spares.append({"name": name, "master": master, "x": float(x), "y": float(y),
                               "clock": clock, "free": free == "1"})
            elif kind == "register":
                name, x, y, clock = fields[1:5]
                registers.append({"name": name, "x": float(x), "y": float(y), "clock": clock})
            else:
                fail(f"{path}:{number}: cannot read the line: {line}")
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read the line: {line}")
    if plan["distance"] is None or not plan["types"] or not plan["regions"] or plan["flop"] is None:
        fail(f"{path} lacks the plan: distance, types, regions and flop")
    if not registers:
        fail(f"{path} lists no registers")
    return plan, spares, registers


def spare_type(spare, flop):
    # A flip-flop counts as a type of its own on each clock
    if spare["master"] == flop:
        return f"{short(flop)}@{spare['clock']}"
    return short(spare["master"])


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the plan")
    parser.add_argument("--table", type=Path, required=True, help="table written by scripts/spare_cells.tcl")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not args.table.is_file():
        fail(f"no table {args.table}")
    plan, spares, registers = read_table(args.table)
    distance = plan["distance"]
    log(f"{len(spares)} spares and {len(registers)} registers and macros read, limit {distance:g} um")

    # Planned types: the gates of a change, and a flop on each clock that a region lists
    clocks = sorted({clock for region in plan["regions"].values() for clock in region["clocks"]})
    gate_types = [short(master) for master in plan["types"]]
    flop_types = [f"{short(plan['flop'])}@{clock}" for clock in clocks]
    failures = []

    # Count the spares by region and type
    counts = {}
    for spare in spares:
        match = re.match(r"spare_([a-z]+)_\d+_\d+$", spare["name"])
        if not match or match.group(1) not in plan["regions"]:
            failures.append(f"{spare['name']} belongs to no planned region")
            continue
        key = (match.group(1), spare_type(spare, plan["flop"]))
        free, used = counts.get(key, (0, 0))
        counts[key] = (free + spare["free"], used + (not spare["free"]))
    for region, entry in plan["regions"].items():
        for kind in gate_types + [f"{short(plan['flop'])}@{clock}" for clock in entry["clocks"]]:
            if counts.get((region, kind), (0, 0))[0] == 0:
                failures.append(f"the {region} region has no free {kind}")

    # Find each register's distance to the nearest free spare of each type
    free_places = {}
    for spare in spares:
        if spare["free"]:
            free_places.setdefault(spare_type(spare, plan["flop"]), []).append((spare["x"], spare["y"]))
    units = {}
    for register in registers:
        units.setdefault(unit_of(register["name"]), []).append(register)
    worst = {}
    for unit, members in sorted(units.items()):
        xs = numpy.array([member["x"] for member in members])
        ys = numpy.array([member["y"] for member in members])
        for kind in gate_types + flop_types:
            if kind in flop_types:
                clock = kind.split("@")[1]
                mask = numpy.array([member["clock"] == clock for member in members])
                if not mask.any():
                    continue
            else:
                mask = numpy.ones(len(members), dtype=bool)
            places = free_places.get(kind)
            if not places:
                failures.append(f"no free {kind} anywhere, so {unit} has none")
                continue
            spots = numpy.array(places)
            gaps = numpy.abs(xs[mask, None] - spots[None, :, 0]) + numpy.abs(ys[mask, None] - spots[None, :, 1])
            nearest = gaps.min(axis=1)
            index = int(nearest.argmax())
            worst[(unit, kind)] = (float(nearest[index]), [m["name"] for m, keep in zip(members, mask) if keep][index])
            if nearest[index] > distance:
                failures.append(f"{unit}: register {worst[(unit, kind)][1]} is {nearest[index]:.1f} um from the nearest free "
                                f"{kind}, over {distance:g} um")
        log(f"{unit}: {len(members)} registers, farthest free spare {max((worst[(unit, kind)][0] for kind in gate_types + flop_types if (unit, kind) in worst), default=0.0):.1f} um")

    # Write the report
    regions = list(plan["regions"])
    kinds = gate_types + flop_types
    lines = [f"spare cells of {plan.get('def', args.table)}", f"distance limit {distance:g} um", "",
             "free spares by type and region (used in parentheses)",
             f"{'type':<16}" + "".join(f"{region:>10}" for region in regions) + f"{'total':>10}"]
    for kind in kinds:
        row = f"{kind:<16}"
        total = 0
        for region in regions:
            free, used = counts.get((region, kind), (0, 0))
            total += free
            row += f"{free:>10}" if not used else f"{f'{free} ({used})':>10}"
        lines.append(row + f"{total:>10}")
    free_total = [sum(counts.get((region, kind), (0, 0))[0] for kind in kinds) for region in regions]
    lines.append(f"{'all':<16}" + "".join(f"{count:>10}" for count in free_total) + f"{sum(free_total):>10}")
    lines += ["", "largest distance in um from a register of the unit to the nearest free spare of each type",
              f"{'unit':<34}{'registers':>10}{'worst':>8}  {'type':<16}"]
    for unit, members in sorted(units.items()):
        entries = [(worst[(unit, kind)][0], kind) for kind in kinds if (unit, kind) in worst]
        if not entries:
            continue
        far, kind = max(entries)
        lines.append(f"{unit:<34}{len(members):>10}{far:>8.1f}  {kind:<16}")
    lines += ["", "by type: " + "  ".join(f"{kind} {max((worst[(unit, kind)][0] for unit in units if (unit, kind) in worst), default=float('nan')):.1f}"
                                            for kind in kinds)]
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS every unit within the limit of every planned type"]
    args.out.write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out}")
    if failures:
        for failure in failures[:10]:
            log(f"FAIL: {failure}")
        fail(f"{len(failures)} failures, see {args.out}")
    log("PASS")


if __name__ == "__main__":
    main()
