#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from pending import exit_with

# The outline was frozen with the RTL, sized so that the frozen scan netlist filled its core to 63%.
# From then on the outline is held by its dimensions, and utilization only has a ceiling: a netlist
# with fewer cells, such as one whose clock gates replace enable multiplexers, fills the same core
# less, and moving the outline to restore 63% would break the freeze.
FROZEN_DIE_UM = (208.818, 173.880)
FROZEN_CORE_UM = (206.658, 171.720)
OUTLINE_TOLERANCE_UM = 0.0005
UTILIZATION_MAX = 63.5
ASPECT = (1.19, 1.21)
HALO_UM = 1.0
TAP_ROW_UM = 14.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE = re.compile(r"^spare_[a-z]+_\d+_\d+$")


class Layout:
    """The parts of a DEF file that the checks read"""

    def __init__(self, path):
        text = path.read_text()
        self.units = int(self.need(r"^UNITS DISTANCE MICRONS (\d+) ;", text, path).group(1))
        die = self.need(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, path)
        self.die = [int(value) for value in die.groups()]
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) ", text, re.M)
        if not rows:
            raise SystemExit(f"floorplan: no rows in {path}")
        self.core_x0 = min(int(x) for x, *_ in rows)
        self.core_y0 = min(int(y) for _, y, *_ in rows)
        self.core_x1 = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
        heights = sorted({int(y) for _, y, *_ in rows})
        row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        self.core_y1 = heights[-1] + row_height
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;",
                self.section("COMPONENTS", text, path), re.M):
            self.components[unescape(name)] = (master, int(x), int(y), orient)
        self.pins = {}
        for block in re.split(r"\n\s*- ", "\n" + self.section("PINS", text, path))[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", block)
            if "+ SPECIAL" in block:
                continue
            if not layer or not place:
                raise SystemExit(f"floorplan: pin {name} has no layer or place")
            self.pins[unescape(name)] = (layer.group(1), int(place.group(1)), int(place.group(2)))
        self.nets = {}
        for block in re.split(r"\n\s*- ", "\n" + self.section("NETS", text, path))[1:]:
            name = block.split()[0]
            self.nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", self.section("SPECIALNETS", text, path)))

    @staticmethod
    def need(pattern, text, path):
        found = re.search(pattern, text, re.M)
        if not found:
            raise SystemExit(f"floorplan: {path} has no line matching {pattern}")
        return found

    @staticmethod
    def section(name, text, path):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise SystemExit(f"floorplan: {path} has no {name} section")
        return found.group(1)

    def um(self, value):
        return value / self.units


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(setup_tcl):
    text = setup_tcl.read_text()
    paths = re.findall(r"(/\S+\.lef)", text)
    if not paths:
        raise SystemExit(f"floorplan: no LEF files named in {setup_tcl}")
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_report(path, keys):
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] in keys:
            values[fields[0]] = [float(value) for value in fields[1:]]
    missing = [key for key in keys if key not in values]
    if missing:
        raise SystemExit(f"floorplan: {path} lacks {', '.join(missing)}")
    return values


def check_outline(outline_report, layout, failures, checked):
    outline = read_report(outline_report, ["die_um", "core_um", "utilization_pct"])
    width, height = outline["die_um"]
    utilization = outline["utilization_pct"][0]
    print(f"floorplan: outline {width:.3f} x {height:.3f} um, utilization {utilization:.2f}%")
    placed = {
        "die": (layout.um(layout.die[2] - layout.die[0]), layout.um(layout.die[3] - layout.die[1])),
        "core": (layout.um(layout.core_x1 - layout.core_x0), layout.um(layout.core_y1 - layout.core_y0)),
    }
    for name, frozen, measured in [("die", FROZEN_DIE_UM, outline["die_um"]),
                                   ("core", FROZEN_CORE_UM, outline["core_um"]),
                                   ("placed die", FROZEN_DIE_UM, placed["die"]),
                                   ("placed core", FROZEN_CORE_UM, placed["core"])]:
        if any(abs(a - b) > OUTLINE_TOLERANCE_UM for a, b in zip(frozen, measured)):
            failures.append(f"{name} is {measured[0]:.3f} x {measured[1]:.3f} um, "
                            f"not the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")
    margin = (FROZEN_DIE_UM[0] - FROZEN_CORE_UM[0]) / 2
    if abs(layout.um(layout.core_x0 - layout.die[0]) - margin) > OUTLINE_TOLERANCE_UM \
            or abs(layout.um(layout.core_y0 - layout.die[1]) - margin) > OUTLINE_TOLERANCE_UM:
        failures.append(f"core starts at ({layout.um(layout.core_x0):.3f}, {layout.um(layout.core_y0):.3f}) um, "
                        f"not {margin:.3f} um inside the die")
    if not ASPECT[0] <= width / height <= ASPECT[1]:
        failures.append(f"outline is {width / height:.3f}:1, not 1.2:1")
    if utilization > UTILIZATION_MAX:
        failures.append(f"utilization {utilization:.2f}% is over the {UTILIZATION_MAX}% that the frozen outline allows")
    checked.append(f"outline {width:.3f} x {height:.3f} um ({width / height:.3f}:1), core "
                   f"{outline['core_um'][0]:.3f} x {outline['core_um'][1]:.3f} um, as frozen in the floorplan and "
                   f"the placed layout; utilization {utilization:.2f}%, at most {UTILIZATION_MAX}%")


def check_macros(layout, sizes, failures, checked):
    macros = {name: item for name, item in layout.components.items() if item[0].startswith("fakeregfile")}
    if len(macros) != 36:
        failures.append(f"{len(macros)} macros placed, not 36")
    boxes = {}
    die_x1, die_y1 = layout.die[2], layout.die[3]
    for name, (master, x, y, orient) in macros.items():
        width, height = (round(value * layout.units) for value in sizes[master])
        boxes[name] = (x, y, x + width, y + height)
        if x < layout.core_x0 or y < layout.core_y0 or x + width > die_x1 or y + height > die_y1:
            failures.append(f"macro {name} lies outside the core")
        if (x - layout.core_x0) % 54 or y % 48:
            failures.append(f"macro {name} at ({layout.um(x)}, {layout.um(y)}) is off the site or M4 pin track grid")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.append(f"macros {first} and {second} overlap")

    # Each bank's two macros face each other across a logic column wide enough for taps
    banks = {}
    for name in names:
        if macros[name][0] == "fakeregfile_128x64":
            index = re.search(r"\[(\d+)\]", name)
            if not index:
                failures.append(f"bank macro {name} has no bank index")
                continue
            banks.setdefault(int(index.group(1)), []).append(name)
    for bank, pair in sorted(banks.items()):
        if len(pair) != 2:
            failures.append(f"bank {bank} has {len(pair)} macros")
            continue
        first, second = sorted(pair)
        if macros[first][3] != "FN" or macros[second][3] != "N":
            failures.append(f"bank {bank}: orientations {macros[first][3]} and {macros[second][3]}, not FN and N")
        column = layout.um(boxes[second][0] - boxes[first][2])
        if column - 2 * HALO_UM < TAP_ROW_UM:
            failures.append(f"bank {bank}: logic column of {column:.2f} um leaves rows without taps")
        if boxes[first][1] != boxes[second][1]:
            failures.append(f"bank {bank}: macros not side by side")
    for name in names:
        if macros[name][0] == "fakeregfile_64x64" and macros[name][3] != "FN":
            failures.append(f"queue macro {name} faces {macros[name][3]}, not east")
    checked.append(f"{len(macros)} macros: inside the core, on grid, no overlap, {len(banks)} banks facing their logic columns")
    return boxes


def check_keepouts(layout, sizes, boxes, failures, checked):
    halo = round(HALO_UM * layout.units)
    grown = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo, name) for name, (x0, y0, x1, y1) in boxes.items()]
    cells = 0
    for name, (master, x, y, _) in layout.components.items():
        if master.startswith("fakeregfile"):
            continue
        if master not in sizes:
            failures.append(f"no size for {master}")
            continue
        width, height = (round(value * layout.units) for value in sizes[master])
        cells += 1
        for x0, y0, x1, y1, macro in grown:
            if x < x1 and x0 < x + width and y < y1 and y0 < y + height:
                failures.append(f"cell {name} lies within {HALO_UM} um of {macro}")
                break
    checked.append(f"{cells} cells clear of the macros' {HALO_UM} um keep-outs")


def side(layout, x, y):
    """The edge that a pin lies on, within a micron"""
    distances = {"west": x - layout.die[0], "east": layout.die[2] - x,
                 "south": y - layout.die[1], "north": layout.die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= layout.units else "inside"


def check_pins(layout, failures, checked):
    rules = [("in_*", "west"), ("out_*", "east"), ("ahb_*", "south"), ("hclk", "south"), ("hresetn", "south"),
             ("clk", "south"), ("rst_n", "south"), ("test_mode", "north"), ("scan_*", "north")]
    placed = 0
    for name, (layer, x, y) in layout.pins.items():
        expected = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            failures.append(f"pin {name} has no edge in the plan")
            continue
        placed += 1
        if side(layout, x, y) != expected:
            failures.append(f"pin {name} is on the {side(layout, x, y)} edge, not {expected}")
        if layer not in SIGNAL_LAYERS:
            failures.append(f"pin {name} is on {layer}, outside the signal layers")
    for name in ("clk", "rst_n"):
        if name in layout.pins and layout.um(layout.pins[name][1]) > 10:
            failures.append(f"pin {name} is not at the southwest corner")

    # Lanes run from the south in order on both stream edges
    for bus in ("in_data", "out_data"):
        means = []
        for lane in range(16):
            ys = [layout.pins[f"{bus}[{32 * lane + bit}]"][2] for bit in range(32) if f"{bus}[{32 * lane + bit}]" in layout.pins]
            if len(ys) != 32:
                failures.append(f"{bus} lane {lane} has {len(ys)} of 32 pins")
                break
            means.append(sum(ys) / 32)
        if means != sorted(means):
            failures.append(f"{bus} lanes are not in order from the south")
    checked.append(f"{placed} pins on their edges, stream lanes in order from the south")


def check_chains(layout, scan_report, failures, checked):
    lines = scan_report.read_text().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise SystemExit(f"floorplan: {scan_report} has no header line")
    expected = {}
    for line in lines[1:]:
        fields = line.split()
        expected[int(fields[0])] = (fields[1], int(fields[2]))
    if sorted(expected) != list(range(17)):
        failures.append(f"scan report lists chains {sorted(expected)}, not 0 to 16")
    clocks = [expected[chain][0] for chain in sorted(expected)]
    if clocks != ["clk"] * 16 + ["hclk"]:
        failures.append("chains 0 to 15 are not all on clk and 16 on hclk")

    # Trace each chain through the netlist from its scan input to its scan output
    loads = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    output_net = {}
    repeater_output = {}
    input_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if pin == "QN":
                output_net[inst] = net
            if pin == "Y":
                repeater_output[inst] = net
            if inst == "PIN":
                input_of[pin] = net
    on_chain = set()
    traced = []
    for chain in sorted(expected):
        net = input_of.get(f"scan_in[{chain}]")
        length = 0
        inversions = 0
        last = None
        while net is not None:
            # Find the one scan input or the scan output behind this net, through buffers and inverters that repair added
            reached = []
            ended = None
            stack = [(net, 0, 0)]
            while stack:
                current, parity, depth = stack.pop()
                for inst, pin in loads.get(current, []):
                    if (inst, pin) == ("PIN", f"scan_out[{chain}]"):
                        ended = parity
                    elif pin == "SI":
                        reached.append((inst, parity))
                    elif pin == "A" and depth < 8 and REPEATER.match(layout.components.get(inst, ("",))[0]):
                        inverted = 1 if INVERTER.match(layout.components[inst][0]) else 0
                        stack.append((repeater_output.get(inst), parity + inverted, depth + 1))
            if ended is not None and not reached:
                inversions += ended
                break
            if len(reached) != 1:
                failures.append(f"chain {chain} breaks after {length} flops at net {net}")
                net = None
                break
            inst, parity = reached[0]
            inversions += parity
            last = inst
            if last in on_chain:
                failures.append(f"chain {chain} passes {last} a second time")
                net = None
                break
            on_chain.add(last)
            length += 1
            inversions += 1
            net = output_net.get(last)
            if net is None:
                failures.append(f"chain {chain} breaks after {length} flops: {last} drives nothing")
        if net is None:
            continue
        traced.append((chain, expected.get(chain, ("?", 0))[0], length, inversions % 2 == 1, last))
        if length != expected.get(chain, ("", -1))[1]:
            failures.append(f"chain {chain} has {length} flops in the netlist, {expected.get(chain)} in the report")
        if last and "first_stage" in last:
            failures.append(f"chain {chain} ends on the synchronizer first stage {last}")

    # Write the chains as traced, with the inversions that repair may have changed
    with open(scan_report.with_name("scan_chains.rpt"), "w") as handle:
        handle.write(f"{'chain':<6} {'clock':<5} {'flops':>7} {'inverted':<9} last\n")
        for chain, clock, length, inverted, last in traced:
            handle.write(f"{chain:<6} {clock:<5} {length:>7} {'yes' if inverted else 'no':<9} {last}\n")
    scan_flops = {name for name, item in layout.components.items() if item[0].startswith("SDFH")}
    off_chain = scan_flops - on_chain

    # Spare flops are made after the chains are stitched and stay off them. One whose data input
    # has left its tie net serves an ECO and is not scan-tested, which the count says.
    spares = {name for name in off_chain if SPARE.match(name)}
    off_chain -= spares
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, such as {sorted(off_chain)[0]}")
    if spares:
        tied = {inst for net, pins in layout.nets.items() if net.startswith("spare_tie_") for inst, pin in pins if pin == "D"}
        used = sorted(spares - tied)
        checked.append(f"{len(spares)} spare flops on no chain, {len(used)} of them in use and not scan-tested"
                       + (f", such as {used[0]}" if used else ""))
    stages = [name for name, item in layout.components.items() if "first_stage" in name and item[0].startswith("SDFH")]
    if stages:
        failures.append(f"synchronizer first stages were swapped to scan flops: {stages[0]}")
    checked.append(f"{len(expected)} chains traced through {len(on_chain)} of {len(scan_flops)} scan flops")


def check_layers(layout, flow_scripts, limits, failures, checked):
    text = limits.read_text()
    top = re.search(r'^top_layer = "(M\d)"', text, re.M)
    supply = re.search(r'^top_supply_layer = "(M\d)"', text, re.M)
    if not top or not supply:
        raise SystemExit(f"floorplan: {limits} gives no routing layers")
    settings = " ".join(path.read_text() for path in flow_scripts)
    ranges = re.findall(r"set_routing_layers -signal (M\d)-(M\d)", settings)
    if not ranges:
        failures.append("the flow sets no signal routing layers")
    for low, high in ranges:
        if low != "M2" or high != top.group(1):
            failures.append(f"the flow routes signals on {low} to {high}, not M2 to {top.group(1)}")
    above = sorted(layer for layer in layout.special_layers if int(layer[1:]) > int(supply.group(1)[1:]))
    if above:
        failures.append(f"supply wires on {above}, above {supply.group(1)}")
    if not {"M8", "M9"} <= layout.special_layers:
        failures.append("the power grid has no M8 and M9 mesh")
    checked.append(f"signals on M2 to {top.group(1)}, supply wires on {', '.join(sorted(layout.special_layers))}")


def check_constraints(layout, report_dir, sdc_files, async_inputs, failures, checked):
    # Unconstrained endpoints and inputs, from the flow's own check of the constraints
    text = (report_dir / "check_setup.rpt").read_text()
    current = None
    for line in text.splitlines():
        if line.startswith("Warning:"):
            current = line
            if "input ports missing set_input_delay" not in line:
                failures.append(f"constraint check: {line}")
        elif current and line.startswith("  "):
            if line.strip() not in async_inputs:
                failures.append(f"constraint check: {current} {line.strip()}")
    checked.append("no unconstrained endpoint; only the asynchronous resets lack an input delay")

    # Every literal object pattern of the constraints must name something in the layout
    cells = set(layout.components)
    ports = set(layout.pins)
    judged = 0
    for path in sdc_files:
        for kind, pattern in re.findall(r"get_(ports|cells) \{([^}$]+)\}", path.read_text()):
            names = ports if kind == "ports" else cells
            for item in pattern.split():
                judged += 1
                escaped = item.replace("[", "[[]")
                if not any(fnmatch.fnmatchcase(name, escaped) for name in names):
                    failures.append(f"{path}: get_{kind} {item} matches nothing")
    checked.append(f"{judged} object patterns of the constraints match the layout")

    # Supply pins of every instance
    supply = read_report(report_dir / "supply.rpt", ["instances", "unconnected_supply_pins"])
    if supply["unconnected_supply_pins"][0] != 0:
        failures.append(f"{int(supply['unconnected_supply_pins'][0])} supply pins are unconnected")
    checked.append(f"{int(supply['instances'][0])} instances with every supply pin on the grid")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", type=Path, default=Path("build/flow"))
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--limits", type=Path, default=Path("signoff/sru.limits.toml"))
    parser.add_argument("--async-inputs", default="rst_n,hresetn")
    args = parser.parse_args()

    report_dir = args.flow_dir / args.stage
    print(f"floorplan: reading {report_dir / 'sru.def'}")
    layout = Layout(report_dir / "sru.def")
    sizes = lef_sizes(args.flow_dir / "0_setup" / "setup.tcl")
    failures = []
    checked = []
    check_outline(args.flow_dir / "2_floorplan" / "outline.rpt", layout, failures, checked)
    boxes = check_macros(layout, sizes, failures, checked)
    check_keepouts(layout, sizes, boxes, failures, checked)
    check_pins(layout, failures, checked)
    check_chains(layout, report_dir / "scan.rpt", failures, checked)
    check_layers(layout, sorted(Path("flow").glob("*.tcl")), args.limits, failures, checked)
    check_constraints(layout, report_dir, sorted(Path("constraints").glob("*.sdc")), args.async_inputs.split(","),
                      failures, checked)
    exit_with("floorplan", failures[:50] + ([f"and {len(failures) - 50} more"] if len(failures) > 50 else []), checked)


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
