#!/usr/bin/env python3
# Power report from an OpenROAD session

import argparse
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
GROUP_ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
INSTANCE_ROW = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
HEADER_ROW = re.compile(r"^(Group\s+)?Internal\s+Switching\s+Leakage\s+Total$|^Power\s+Power\s+Power\s+Power \(Watts\)$")
SHARE_ROW = re.compile(rf"^{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%$")
ANNOTATION_ROW = re.compile(r"^(\w+)\s+(\d+)$")
SIMULATION_ORIGINS = ("vcd",)


def fail(message):
    raise SystemExit(f"power-report: FAIL: {message}")


def log(message):
    print(f"power-report: {message}", file=sys.stderr, flush=True)


def sections(path):
    """Split the session log into the blocks between its begin and end markers."""
    if not path.is_file():
        fail(f"no session log {path}")
    blocks = {}
    values = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        begin = re.match(r"^power: begin (\w+)(?: (\d+))?$", line)
        if begin:
            current = begin.group(1)
            blocks[current] = []
            if begin.group(2):
                values[f"{current} count"] = int(begin.group(2))
            continue
        if re.match(rf"^power: end {current}$", line or "") and current:
            current = None
            continue
        if current:
            blocks[current].append((number, line.strip()))
        elif line.startswith("power: "):
            values.setdefault("lines", []).append(line[len("power: "):])
    if current:
        fail(f"{path}: the {current} block does not end; the session stopped early")
    for name in ("annotation", "groups", "macros"):
        if name not in blocks:
            fail(f"{path} has no {name} block")
    return blocks, values


def read_annotation(path, rows):
    origins = {}
    for number, line in rows:
        if not line:
            continue
        match = ANNOTATION_ROW.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read the annotation line '{line}'")
        origins[match.group(1)] = origins.get(match.group(1), 0) + int(match.group(2))
    if not origins:
        fail(f"{path}: the annotation block is empty")
    return origins


def read_groups(path, rows):
    groups = {}
    for number, line in rows:
        if not line or HEADER_ROW.match(line) or set(line) == {"-"} or SHARE_ROW.match(line):
            continue
        match = GROUP_ROW.match(line)
        if not match or match.group(1) not in GROUPS:
            fail(f"{path}:{number}: cannot read the power line '{line}'")
        groups[match.group(1)] = [float(value) * 1000 for value in match.groups()[1:]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path}: the power report lacks {', '.join(missing)}")
    return groups


def read_instances(path, rows, expected):
    instances = {}
    for number, line in rows:
        if not line or HEADER_ROW.match(line) or set(line) == {"-"}:
            continue
        match = INSTANCE_ROW.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read the instance line '{line}'")
        instances[match.group(5)] = [float(value) * 1000 for value in match.groups()[:4]]
    if len(instances) != expected:
        fail(f"{path}: {len(instances)} macro lines for the {expected} macros")
    return instances


def read_window(path):
    if not path.is_file():
        fail(f"no window file {path}")
    window = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if not value:
            fail(f"{path}: cannot read '{line}'")
        window[key] = value
    for key in ("activity", "start_ns", "end_ns", "clk_cycles"):
        if key not in window:
            fail(f"{path} has no {key}")
    return window


def read_macro_power(path):
    if not path.is_file():
        fail(f"no limits file {path}")
    figures = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {})
    if not figures:
        fail(f"{path} gives no macro power")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Write the power report of a session on the final layout")
    parser.add_argument("--log", type=Path, required=True, help="the log of scripts/power.tcl")
    parser.add_argument("--window", type=Path, required=True, help="the window file of the activity")
    parser.add_argument("--limits", type=Path, default=Path("signoff/sru.limits.toml"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Read the session and the activity's window
    blocks, values = sections(args.log)
    window = read_window(args.window)
    macro_mw = read_macro_power(args.limits)
    origins = read_annotation(args.log, blocks["annotation"])
    groups = read_groups(args.log, blocks["groups"])
    masters = {}
    clock_pins = {}
    inputs = []
    for line in values.get("lines", []):
        master = re.match(r"^macro master (\S+) (\d+)$", line)
        pins = re.match(r"^clock pins (register|gate) (\w+) (toggling|still) (\d+)$", line)
        if master:
            masters[master.group(1)] = int(master.group(2))
        elif pins:
            clock_pins[pins.group(1, 2, 3)] = int(pins.group(4))
        elif line.startswith(("layout ", "parasitics ")):
            inputs.append(line.split(" ", 1))
        elif not line.startswith("clocks "):
            fail(f"{args.log}: cannot read the line '{line}'")
    macros = read_instances(args.log, blocks["macros"], values.get("macros count", 0))
    log(f"read {args.log}: {len(groups)} groups, {len(macros)} macros")

    # Refuse an empty or unreadable activity
    simulated = sum(origins.get(origin, 0) for origin in SIMULATION_ORIGINS)
    left = origins.get("unannotated", 0)
    if simulated == 0:
        fail(f"the simulation annotated no pin ({', '.join(f'{key} {value}' for key, value in origins.items())})")
    if not clock_pins:
        fail(f"{args.log} gives no clock pins")
    if not macros or sum(masters.values()) != len(macros):
        fail(f"{len(macros)} macros reported, {sum(masters.values())} counted by master")
    unknown = sorted(set(masters) - set(macro_mw))
    if unknown:
        fail(f"{args.limits} gives no power for {', '.join(unknown)}")
    if groups["Total"][3] <= 0:
        fail("the total power is not above zero")

    # Add the specified macro power to what the Liberty views give
    specified = sum(macro_mw[master] * count for master, count in masters.items())
    liberty_macros = sum(power[3] for power in macros.values())
    cells_and_clock = groups["Total"][3] - liberty_macros
    total = groups["Total"][3] + specified

    # Write the report
    name = window["activity"]
    text = [f"Power at TT under the activity '{name}', estimate", ""]
    text.append(f"activity     {name}, {window['clk_cycles']} clk cycles from {window['start_ns']} to {window['end_ns']} ns")
    for key in ("netlist", "dump"):
        if key in window:
            text.append(f"{key:<12} {window[key]}")
    text.extend(f"{key:<12} {value}" for key, value in inputs)
    text.append("")
    text.append("pins annotated by the simulation  " + f"{simulated:,}")
    text.append("pins left to propagation          " + f"{left:,}")
    for origin, count in sorted(origins.items()):
        if origin not in SIMULATION_ORIGINS and origin != "unannotated":
            text.append(f"pins annotated as {origin:<15} {count:,}")
    text.append("")
    text.append(f"{'clock pins':<20}{'toggling':>10}{'still':>10}")
    for kind, origin in sorted({key[:2] for key in clock_pins}, reverse=True):
        counts = [clock_pins.get((kind, origin, state), 0) for state in ("toggling", "still")]
        text.append(f"{f'{kind}s, {origin}':<20}" + "".join(f"{count:>10,}" for count in counts))
    text.append("")
    text.append(f"{'report_power, mW':<16}{'internal':>12}{'switching':>12}{'leakage':>12}{'total':>12}")
    for group in GROUPS:
        text.append(f"{group:<16}" + "".join(f"{value:>12.3f}" for value in groups[group]))
    text.append("")
    counts = ", ".join(f"{count} x {master} at {macro_mw[master]} mW" for master, count in sorted(masters.items()))
    text.append(f"register files  {len(macros)} macros: {liberty_macros:.3f} mW from their views, {specified:.3f} mW specified ({counts})")
    text.append("")
    summary = [
        ("total", total),
        ("macros", liberty_macros + specified),
        ("standard cells and clock", cells_and_clock),
        ("clock network", groups["Clock"][3]),
        ("sequential", groups["Sequential"][3]),
        ("combinational", groups["Combinational"][3]),
    ]
    text.append("power, mW")
    text.extend(f"{label:<26}{value:>10.3f}" for label, value in summary)
    text.append("")
    text.append("The macros carry their specified power on top of their typical-only views, whose power tables are")
    text.append("zeroed, so every figure is an estimate.")
    args.out.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
