#!/usr/bin/env python3
"""Macro hold margin"""

import argparse
import gzip
import math
import os
import re
from pathlib import Path

MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]
FLOPS = ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"]
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ["TT", "FF", "SS"]

# Clock and data transitions in ps at which the flops are compared, the range seen at the
# macro inputs and their launching registers
TRANSITIONS = [10.0, 20.0, 40.0]
LOAD = 2.0


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group")


def groups(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", text):
        yield match.group(1).strip().strip('"'), group_body(text, match.start())


def table(body):
    axes = []
    for number in (1, 2):
        found = re.search(rf'index_{number}\s*\(\s*"([^"]*)"', body)
        axes.append([float(value) for value in found.group(1).split(",")] if found else None)
    values = re.search(r"values\s*\(([^)]*)\)", body).group(1)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    return axes, rows


def interpolate(axis, values, x):
    for index in range(len(axis) - 1):
        if x <= axis[index + 1] or index == len(axis) - 2:
            share = (x - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])


def lookup(entry, first, second):
    (axis_1, axis_2), rows = entry
    if axis_2 is None:
        return interpolate(axis_1, rows[0], first)
    return interpolate(axis_1, [interpolate(axis_2, row, second) for row in rows], first)


def cell_arcs(text, cell):
    found = re.search(rf"cell\s*\(\s*{cell}\s*\)\s*\{{", text)
    if not found:
        raise SystemExit(f"hold margin: no cell {cell}")
    arcs = {}
    for pin, pin_body in groups(group_body(text, found.start()), "pin"):
        for _, body in groups(pin_body, "timing"):
            kind = re.search(r'timing_type\s*:\s*"?(\w+)', body)
            if re.search(r"\bwhen\s*:", body) or not kind:
                continue
            arcs[(pin, kind.group(1))] = {name: table(entry) for name in
                                          ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
                                          for _, entry in groups(body, name)}
    return arcs


def flop_library(kit, flavour, corner):
    matches = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib*"))
    if not matches:
        raise SystemExit(f"hold margin: no SEQ {flavour} library at {corner}")
    return matches[0]


def main():
    default_kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=default_kit)
    args = parser.parse_args()

    # Read the macros' hold requirement and the view's conditions
    print(f"hold margin: reading the macro views in {args.kit}")
    holds = set()
    for macro in MACROS:
        text = read(args.kit / "lib" / "NLDM" / f"{macro}.lib")
        unit = 1000.0 if re.search(r'time_unit\s*:\s*"1ns"', text) else 1.0
        voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
        temperature = float(re.search(r"nom_temperature\s*:\s*([\d.]+)", text).group(1))
        for _, body in groups(text, "timing"):
            if re.search(r"timing_type\s*:\s*hold_rising", body):
                for name in ("rise_constraint", "fall_constraint"):
                    for _, entry in groups(body, name):
                        holds.update(round(value * unit, 3) for row in table(entry)[1] for value in row)
        print(f"hold margin:   {macro} at {voltage} V and {temperature:g} C")
    if len(holds) != 1:
        raise SystemExit(f"hold margin: the macros' hold is not one figure: {sorted(holds)}")
    hold = holds.pop()
    print(f"hold margin:   {hold:g} ps of hold on every input")

    # Compare the flops' own hold and clock-to-output delay at each corner with TT
    print("hold margin: comparing the kit's flops at TT, FF and SS")
    ratios = {"FF": [], "SS": []}
    rise = {"FF": (-math.inf, None), "SS": (-math.inf, None)}
    scaled = {"FF": (-math.inf, None), "SS": (-math.inf, None)}
    for flavour, suffix in FLAVOURS.items():
        texts = {corner: read(flop_library(args.kit, flavour, corner)) for corner in CORNERS}
        for flop in FLOPS:
            cell = f"{flop}_ASAP7_75t_{suffix}"
            arcs = {corner: cell_arcs(texts[corner], cell) for corner in CORNERS}
            output = "QN" if ("QN", "rising_edge") in arcs["TT"] else "Q"
            pins = [pin for pin, kind in arcs["TT"] if kind == "hold_rising"]
            for clock in TRANSITIONS:
                delay = {corner: max(lookup(arcs[corner][(output, "rising_edge")][edge], clock, LOAD)
                                     for edge in ("cell_rise", "cell_fall")) for corner in CORNERS}
                for pin in pins:
                    for data in TRANSITIONS:
                        for edge in ("rise_constraint", "fall_constraint"):
                            own = {corner: lookup(arcs[corner][(pin, "hold_rising")][edge], clock, data)
                                   for corner in CORNERS}
                            for corner in ("FF", "SS"):
                                ratio = delay[corner] / delay["TT"]
                                ratios[corner].append(ratio)
                                shift = own[corner] - own["TT"]
                                where = f"{cell} {pin} {edge.split('_')[0]}, clock {clock:g} ps, data {data:g} ps"
                                if shift > rise[corner][0]:
                                    rise[corner] = (shift, where)
                                # The delay part of the macro's hold scales with the flop's delay
                                # and the rest moves as the flop's own hold
                                move = (ratio - 1.0) * (hold - own["TT"]) + shift
                                if move > scaled[corner][0]:
                                    scaled[corner] = (move, where)

    # Take the worse of the two readings at each corner
    margins = {"TT": 0.0}
    for corner in ("FF", "SS"):
        print(f"hold margin:   {corner}: clock-to-output {min(ratios[corner]):.2f} to {max(ratios[corner]):.2f} times TT")
        print(f"hold margin:   {corner}: a flop's own hold rises by up to {rise[corner][0]:.1f} ps ({rise[corner][1]})")
        print(f"hold margin:   {corner}: a scaled {hold:g} ps hold moves by up to {scaled[corner][0]:+.1f} ps ({scaled[corner][1]})")
        margins[corner] = max(rise[corner][0], scaled[corner][0], 0.0)
    for corner in CORNERS:
        print(f"hold margin: {corner} {math.ceil(margins[corner])} ps")


if __name__ == "__main__":
    main()
