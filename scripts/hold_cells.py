#!/usr/bin/env python3
"""Hold cells by stage, unit and endpoint"""

import argparse
import re
import shlex
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from added_cells import (DELAY_CELL, MACRO, Netlist, columns, connectivity, kind_of, output_net, read_def,
                         read_lefs, same_design, setup_lefs, stage_name)

# Logic levels followed past a hold cell to the register or macro pin that it serves
LOGIC_LEVELS = 3
UNDO = re.compile(r"^recover_undo\d+$")
SHORT = {"setup and slew repair": "repair buffer", "netlist": "netlist cell"}
UNIT = re.compile(r"^([^.]+)\.(?:(u_[A-Za-z0-9_]+)\.)?")


def fail(message):
    raise SystemExit(f"hold_cells: {message}")


def progress(message):
    print(f"hold_cells: {message}", file=sys.stderr)


def unit_of(name):
    """Name an instance's unit as the flow's unit report does, generate indexes dropped."""
    found = UNIT.match(name)
    if not found:
        return None
    head = re.sub(r"\[\d+\]$", "", found.group(1))
    return f"{head}.{found.group(2)}" if found.group(2) else head


def region_of(place, die):
    """Name the ninth of the die that a place lies in."""
    (left, bottom), (right, top) = die
    column = min(2, max(0, int(3 * (place[0] - left) / (right - left))))
    row = min(2, max(0, int(3 * (place[1] - bottom) / (top - bottom))))
    return f"{('south', 'middle', 'north')[row]} {('west', 'centre', 'east')[column]}"


def die_box(design):
    numbers = [int(each) for each in re.findall(r"-?\d+", design["die"])]
    if len(numbers) != 4:
        fail(f"{design['path']}: unreadable DIEAREA {design['die']}")
    return (numbers[0], numbers[1]), (numbers[2], numbers[3])


def origins(stages, names):
    """Give each hold cell of the last stage the stage that added it.

    The power recovery puts back a delay cell whose removal broke a limit as a new
    recover_undo instance in the same place, so such a cell is traced to the delay
    cell that stood there in the stage before. That cell may have had another
    threshold voltage, since the recovery swaps those first.
    """
    def first_stage(name):
        index = next(index for index, stage in enumerate(stages) if name in stage["components"])
        return stage_name(stages[index]) + (" or before" if index == 0 else "")

    found = {name: first_stage(name) for name in names if not UNDO.match(name)}

    for index, stage in enumerate(stages[1:], 1):
        before = stages[index - 1]
        vanished = defaultdict(list)
        for name, master in before["components"].items():
            if name not in stage["components"] and DELAY_CELL.match(master):
                vanished[before["places"].get(name)].append(name)
        for name, master in stage["components"].items():
            if not UNDO.match(name) or name in before["components"] or name not in names:
                continue
            candidates = vanished.get(stage["places"].get(name), [])
            if len(candidates) != 1:
                found[name] = f"{stage_name(stage)} undo, unmatched"
                continue
            replaced = candidates[0]
            kind = kind_of(replaced, before["components"][replaced])
            if kind == "hold":
                found[name] = first_stage(replaced)
            else:
                found[name] = f"{stage_name(stage)} undo, {SHORT.get(kind, kind)}"
    return found


def endpoints(netlist, masters, names):
    """Follow each hold cell to the register, macro and port pins behind it."""
    drivers, loads, _ = connectivity(netlist, masters)
    master_of = {name: entry[0] for name, entry in netlist.instances.items()}
    names = set(names)

    def outputs(instance):
        master, pins = netlist.instances[instance]
        return [nets[0] for pin, nets in pins.items()
                if masters[master]["pins"].get(pin) == "output" and nets and nets[0] is not None]

    served = {}
    for hold in sorted(names):
        kinds = set()
        units = set()
        pending = [(output_net(netlist, masters, hold), 0)]
        visited = set()
        while pending:
            net, levels = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in loads.get(net, []):
                if instance is None:
                    kinds.add("output port")
                    continue
                master = master_of[instance]
                lef = masters[master]
                if MACRO.match(master) or lef["class"] == "BLOCK":
                    kinds.add("macro pin")
                    units.add(unit_of(instance))
                elif "CLK" in lef["pins"]:
                    kinds.add(f"register {pin}" if pin in ("D", "SI") else "register, other pin")
                    units.add(unit_of(instance))
                elif instance in names or DELAY_CELL.match(master):
                    pending.append((output_net(netlist, masters, instance), levels))
                elif levels < LOGIC_LEVELS:
                    pending.extend((each, levels + 1) for each in outputs(instance))
                    if unit_of(instance):
                        units.add(unit_of(instance))
                else:
                    kinds.add("logic")
        kind = "no load" if not kinds else kinds.pop() if len(kinds) == 1 else "several kinds"
        units.discard(None)
        unit = "none found" if not units else units.pop() if len(units) == 1 else "several units"
        served[hold] = (kind, unit)
    return served


def table(title, rows_of, order, stage_order):
    """Lay out counts by origin (columns) and one property (rows)."""
    columns_used = [stage for stage in stage_order if any(rows_of[key][stage] for key in rows_of)]
    rows = [[title] + columns_used + ["all"]]
    for key in order:
        counts = rows_of[key]
        rows.append([key] + [f"{counts[stage]:,}" for stage in columns_used] + [f"{sum(counts.values()):,}"])
    totals = Counter()
    for counts in rows_of.values():
        totals.update(counts)
    rows.append(["all"] + [f"{totals[stage]:,}" for stage in columns_used] + [f"{sum(totals.values()):,}"])
    return columns(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", type=Path, default=[], required=True,
                        help="DEF of a stage, in flow order, the last being the one to account for")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist of the last stage")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="technology, cell or macro LEF")
    parser.add_argument("--setup", type=Path, help="the flow's setup.tcl, whose LEF files are read")
    parser.add_argument("--out", type=Path, help="file to write as well as standard output")
    args = parser.parse_args()
    if len(args.stage) < 2:
        fail("give at least two stages, the first of them the reference")

    # Read the libraries, the stages and the last netlist
    lef_files = list(args.lef) + (setup_lefs(args.setup) if args.setup else [])
    if not lef_files:
        fail("no LEF given; name the files with --lef or the set-up script with --setup")
    masters = read_lefs(lef_files)
    stages = [read_def(path) for path in args.stage]
    for stage in stages[1:]:
        same_design(stages[0], stage, masters)
    last = stages[-1]
    netlist = Netlist(args.netlist)
    if set(netlist.instances) - set(last["components"]):
        fail(f"{args.netlist} holds instances that {args.stage[-1]} lacks")

    # Find the hold cells of the last stage and trace them
    names = [name for name, master in last["components"].items() if kind_of(name, master) == "hold"]
    missing = [name for name in names if name not in netlist.instances]
    if missing:
        fail(f"{len(missing)} hold cells of {args.stage[-1]} are not in {args.netlist}, such as {missing[0]}")
    progress(f"tracing {len(names)} hold cells of {stage_name(last)}")
    origin = origins(stages, names)
    served = endpoints(netlist, masters, names)
    die = die_box(last)

    # Count by origin and by each property
    stage_order = sorted(set(origin.values()), key=lambda label: (
        next((index for index, stage in enumerate(stages) if label.startswith(stage_name(stage))), len(stages)),
        label))
    by = {key: defaultdict(Counter) for key in ("master", "endpoint", "unit", "region")}
    for name in names:
        by["master"][last["components"][name]][origin[name]] += 1
        by["endpoint"][served[name][0]][origin[name]] += 1
        by["unit"][served[name][1]][origin[name]] += 1
        by["region"][region_of(last["places"][name], die) if name in last["places"] else "unplaced"][origin[name]] += 1

    text = [f"Hold cells of {stage_name(last)} by the stage that added them ({len(names):,} cells)", ""]
    for stage in stages:
        text.append(f"stage  {stage_name(stage)}  {stage['path']}")
    text.append(f"netlist  {args.netlist}")
    text.append("")
    added = []
    for index, stage in enumerate(stages[1:], 1):
        before = stages[index - 1]["components"]
        new = [name for name, master in stage["components"].items()
               if name not in before and kind_of(name, master) == "hold" and not UNDO.match(name)]
        kept = sum(1 for label in origin.values() if label == stage_name(stage))
        added.append([stage_name(stage), f"{len(new):,}", f"{kept:,}"])
    text.extend(columns([["stage", "hold cells added", f"of them in {stage_name(last)}"]] + added))
    text.append("")
    for key, title in (("master", "master"), ("endpoint", "endpoint pin"), ("unit", "unit of the endpoint"),
                       ("region", "ninth of the die")):
        order = sorted(by[key], key=lambda item: (-sum(by[key][item].values()), item))
        text.extend(table(title, by[key], order, stage_order))
        text.append("")
    text.append(f"A cell counts once, under the pins and unit that it reaches through delay cells and up to "
                f"{LOGIC_LEVELS} levels")
    text.append("of other logic, or as several when it reaches more than one kind or unit.")

    print("\n".join(text))
    if args.out:
        command = shlex.join(["python3", "scripts/hold_cells.py", *sys.argv[1:]])
        args.out.write_text(f"Generated by scripts/hold_cells.py: {command}\n\n" + "\n".join(text) + "\n")
        progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
