#!/usr/bin/env python3
"""Cells added after placement"""

import argparse
import re
import shlex
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeregfile|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
DELAY_CELL = re.compile(r"^HB\d")
PLAIN_BUFFER = re.compile(r"^(BUFx|HB\d)")

# Instance kinds, tried in order on the name; the master decides the physical and antenna cells
KINDS = (
    ("hold", re.compile(r"^(hold\d+|eco_hold_\d+|recover_undo\d+)$")),
    ("setup and slew repair",
     re.compile(r"^(rebuffer|split|remap|clone|gain|load_slew|max_cap|max_length|fanout)\d+$")),
    ("clock", re.compile(r"^(clkbuf_|clkload|clkinv|delaybuf)")),
    ("port", re.compile(r"^(input\d+|output\d+|test_mode_buffer)$")),
    ("antenna", re.compile(r"^ANTENNA")),
    ("netlist", re.compile(r"^_\d+_$|[.$]")),
)
KIND_ORDER = [kind for kind, _ in KINDS] + ["other"]
SHOWN = 5

# Hold buffers are followed through this many levels of other logic to the pins behind it
LOGIC_LEVELS = 3


def fail(message):
    raise SystemExit(f"added_cells: {message}")


def progress(message):
    print(f"added_cells: {message}", file=sys.stderr)


def kind_of(name, master):
    if master.startswith("ANTENNA"):
        return "antenna"
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return "other"


def def_name(text):
    return text.replace("\\", "")


def read_def(path):
    """Read the design name, die area, components (name to master) and their places of a DEF."""
    if not path.is_file():
        fail(f"missing DEF {path}")
    design = die = None
    components = {}
    places = {}
    declared = None
    statement = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:1] == ["DIEAREA"]:
                    die = " ".join(words[1:])
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"{path}:{number}: unreadable COMPONENTS line")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                fail(f"{path}:{number}: unreadable component: {' '.join(statement)}")
            components[def_name(statement[1])] = statement[2]
            for index, word in enumerate(statement[:-4]):
                if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                    places[def_name(statement[1])] = (int(statement[index + 2]), int(statement[index + 3]))
            statement = []
        else:
            fail(f"{path}: no COMPONENTS section" if declared is None else f"{path}: COMPONENTS without END")
    if statement:
        fail(f"{path}: component not ended with ';': {' '.join(statement)}")
    if design is None or die is None:
        fail(f"{path}: no DESIGN or DIEAREA line")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    progress(f"read {path}: design {design}, {len(components)} components")
    return {"path": path, "design": design, "die": die, "components": components, "places": places}


def read_lefs(paths):
    """Read each master's class, area and pin directions from LEF files."""
    masters = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing LEF {path}")
        text = path.read_text()
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            cell_class = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if not size or not cell_class:
                fail(f"{path}: MACRO {name} without SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                if not direction:
                    fail(f"{path}: pin {pin} of {name} has no direction")
                pins[pin] = direction.group(1).lower()
            masters[name] = {"class": cell_class.group(1), "area": float(size.group(1)) * float(size.group(2)),
                             "pins": pins}
    if not masters:
        fail("no MACRO in the LEF files given")
    progress(f"read {len(paths)} LEF files, {len(masters)} masters")
    return masters


def setup_lefs(path):
    """List the LEF files that the flow's set-up script names."""
    if not path.is_file():
        fail(f"missing set-up script {path}")
    text = path.read_text()
    files = []
    for variable in ("tech_lef", "cell_lefs", "macro_lefs"):
        found = re.search(rf"^set {variable} \{{?([^}}\n]*)\}}?\s*$", text, re.M)
        if not found:
            fail(f"{path}: no '{variable}' setting")
        files.extend(Path(each) for each in found.group(1).split())
    return files


TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif constant is not None:
            yield "constant", constant
        elif word is not None:
            yield "name", word
        elif number is not None:
            yield "number", number
        elif symbol is not None:
            yield "symbol", symbol


class Netlist:
    """A flat structural Verilog netlist: ports, bus widths and instance pin bits."""

    def __init__(self, path):
        if not path.is_file():
            fail(f"missing netlist {path}")
        self.path = path
        self.items = list(tokens(path.read_text()))
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.parse()

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            fail(f"{self.path}: ends inside a statement")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            fail(f"{self.path}: expected '{expected}', found '{value}' near token {self.position}")
        self.position += 1
        return value

    def number(self):
        kind, value = self.items[self.position]
        if kind != "number":
            fail(f"{self.path}: expected a number, found '{value}'")
        self.position += 1
        return int(value)

    def declaration(self, keyword):
        span = None
        if self.peek() == "[":
            self.take("[")
            most = self.number()
            self.take(":")
            least = self.number()
            self.take("]")
            span = (most, least)
        while True:
            name = self.take()
            if span:
                self.ranges[name] = span
            if keyword != "wire":
                self.ports[name] = keyword
            if self.take() == ";":
                return

    def bits(self, name, select=None):
        if select is not None:
            most, least = select
            step = -1 if most >= least else 1
            return [f"{name}[{index}]" for index in range(most, least + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]

    def expression(self):
        """Read a connection and return its bits, most significant first; None stands for a constant."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        if kind == "constant":
            self.position += 1
            width = int(value.split("'")[0])
            return [None] * width
        name = self.take()
        if self.peek() != "[":
            return self.bits(name)
        self.take("[")
        most = self.number()
        least = most
        if self.peek() == ":":
            self.take(":")
            least = self.number()
        self.take("]")
        return self.bits(name, (most, least))

    def instance(self, master):
        name = self.take()
        if name == "#":
            fail(f"{self.path}: parameters on an instance of {master} are not read")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                fail(f"{self.path}: instance {name} connects by position")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    def parse(self):
        self.take("module")
        self.top = self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word in ("assign", "module", "reg", "always", "parameter", "generate"):
                fail(f"{self.path}: '{word}' statement; a flat netlist of cell instances is expected")
            else:
                self.instance(word)
        if self.position != len(self.items):
            fail(f"{self.path}: text after endmodule; a single flat module is expected")
        progress(f"read {self.path}: module {self.top}, {len(self.instances)} instances")


def pin_bits(master, pin, width, lef):
    """Name the LEF pins of a Verilog pin connection, most significant first."""
    pins = lef["pins"]
    if width == 1 and pin in pins:
        return [pin]
    indices = sorted((int(found.group(1)) for found in
                      (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", each) for each in pins) if found), reverse=True)
    if len(indices) != width:
        fail(f"pin {pin} of {master} has {width} bits in the netlist and {len(indices)} in the LEF")
    return [f"{pin}[{index}]" for index in indices]


def connectivity(netlist, masters):
    """Return each net's driver and loads as (instance, pin), with ports as (None, port)."""
    drivers = {}
    loads = defaultdict(list)
    inputs = {}
    for name, direction in netlist.ports.items():
        for bit in netlist.bits(name):
            if direction == "input":
                drivers[bit] = (None, bit)
            else:
                loads[bit].append((None, bit))
    for instance, (master, pins) in netlist.instances.items():
        if not pins:
            continue
        if master not in masters:
            fail(f"master {master} of instance {instance} is in no LEF given")
        lef = masters[master]
        for pin, nets in pins.items():
            for bit, net in zip(pin_bits(master, pin, len(nets), lef), nets):
                if net is None:
                    continue
                direction = lef["pins"][bit]
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers: {drivers[net]} and {instance}/{bit}")
                    drivers[net] = (instance, bit)
                else:
                    loads[net].append((instance, bit))
                    inputs[(instance, bit)] = net
    return drivers, loads, inputs


def single_input(netlist, masters, instance):
    """Return the input and output pin of a one-input cell."""
    master = netlist.instances[instance][0]
    pins = masters[master]["pins"]
    used = [pin for pin in pins if pins[pin] in ("input", "output")]
    inputs = [pin for pin in used if pins[pin] == "input"]
    outputs = [pin for pin in used if pins[pin] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        fail(f"{instance} ({master}) is not a one-input cell")
    return inputs[0], outputs[0]


def output_net(netlist, masters, instance):
    pins = netlist.instances[instance][1]
    _, output = single_input(netlist, masters, instance)
    nets = pins.get(output)
    if not nets or nets[0] is None:
        fail(f"output {output} of {instance} is not connected")
    return nets[0]


def port_bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def hold_groups(netlist, masters, hold_names):
    """Follow every hold buffer to the pins that it finally drives and group them."""
    drivers, loads, inputs = connectivity(netlist, masters)
    masters_of = {name: entry[0] for name, entry in netlist.instances.items()}
    hold_set = set(hold_names)

    def delay(instance):
        return instance in hold_set or DELAY_CELL.match(masters_of[instance])

    def logic(instance):
        master = masters_of[instance]
        return not (MACRO.match(master) or masters[master]["class"] == "BLOCK" or CLOCK_GATE.match(master)
                    or "CLK" in masters[master]["pins"])

    def outputs(instance):
        master, pins = netlist.instances[instance]
        return [nets[0] for pin, nets in pins.items()
                if masters[master]["pins"].get(pin) == "output" and nets and nets[0] is not None]

    def root(instance):
        """Walk back from a buffer's input through buffers to the driving cell or input port."""
        seen = set()
        while True:
            pin, _ = single_input(netlist, masters, instance)
            net = inputs.get((instance, pin))
            if net is None or net not in drivers:
                return ("undriven", net)
            source, source_pin = drivers[net]
            if source is None:
                return ("port", source_pin)
            if source in seen or not PLAIN_BUFFER.match(masters_of[source]):
                return ("cell", source)
            seen.add(source)
            instance = source

    def endpoint(instance, pin, start, levels):
        if instance is None:
            return "other endpoints", f"output port {port_bus(pin)}"
        master = masters_of[instance]
        if MACRO.match(master) or masters[master]["class"] == "BLOCK":
            return "register-file macro pins", f"{master} {port_bus(pin)}"
        if CLOCK_GATE.match(master):
            return "other endpoints", f"clock gate {pin}"
        if "CLK" in masters[master]["pins"]:
            if start[0] == "port" and levels == 0:
                return "input-port registers", f"{pin} from {port_bus(start[1])}"
            return "other registers", pin
        return "other endpoints", f"logic past {LOGIC_LEVELS} levels"

    buffers = {}
    reached = {}
    for hold in sorted(hold_names):
        start = root(hold)
        sinks = {}
        pending = [(output_net(netlist, masters, hold), 0)]
        visited = set()
        while pending:
            net, levels = pending.pop()
            if (net, levels) in visited:
                continue
            visited.add((net, levels))
            for instance, pin in loads.get(net, []):
                if instance is not None and delay(instance):
                    pending.append((output_net(netlist, masters, instance), levels))
                elif instance is not None and logic(instance) and levels < LOGIC_LEVELS:
                    pending.extend((each, levels + 1) for each in outputs(instance))
                else:
                    sink = (instance, pin)
                    sinks[sink] = min(levels, sinks.get(sink, levels))
        found = {}
        for sink, levels in sinks.items():
            found[sink] = endpoint(*sink, start, levels)
            reached[sink] = found[sink] + (levels > 0,)
        labels = sorted({group for group, _ in found.values()})
        details = sorted({detail for _, detail in found.values()})
        if not labels:
            buffers[hold] = ("no load", "")
        elif len(labels) > 1:
            buffers[hold] = ("mixed", " + ".join(labels))
        else:
            buffers[hold] = (labels[0], details[0] if len(details) == 1 else "several pin kinds")
    return buffers, reached


def same_design(placed, later, masters):
    if placed["design"] != later["design"]:
        fail(f"{placed['path']} holds design {placed['design']} and {later['path']} holds {later['design']}")
    if placed["die"] != later["die"]:
        fail(f"die areas differ: {placed['die']} in {placed['path']}, {later['die']} in {later['path']}")
    for name, master in placed["components"].items():
        if MACRO.match(master) and later["components"].get(name) != master:
            fail(f"macro {name} ({master}) of {placed['path']} is not in {later['path']}")


def stage_name(design):
    """Name a stage by its folder when the file is named after the design, as the flow writes it."""
    path = design["path"]
    return path.parent.name if path.stem == design["design"] and path.parent.name else path.stem


def counts(design, masters):
    """Count a DEF's physical cells, macros and standard cells."""
    components = design["components"]
    physical = sum(1 for master in components.values() if PHYSICAL.match(master))
    macros = sum(1 for master in components.values()
                 if MACRO.match(master) or masters.get(master, {}).get("class") == "BLOCK")
    taps = sum(1 for master in components.values() if master.startswith("TAPCELL"))
    return {"components": len(components), "taps": taps, "fill": physical - taps, "macros": macros,
            "cells": len(components) - physical - macros}


def changes(placed, later):
    """Sort the later DEF's instances into added, removed and resized against the placed one."""
    before, after = placed["components"], later["components"]
    added = defaultdict(list)
    removed = defaultdict(list)
    fill = 0
    for name, master in after.items():
        if name in before:
            continue
        if PHYSICAL.match(master):
            fill += 1
        else:
            added[kind_of(name, master)].append(name)
    for name, master in before.items():
        if name not in after:
            removed[kind_of(name, master)].append(name)
    resized = sum(1 for name, master in after.items() if name in before and before[name] != master)
    return {"added": added, "removed": removed, "fill": fill, "resized": resized}


def columns(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


def area(masters, master):
    return masters.get(master, {}).get("area", 0.0)


def report(placed, stages, netlist_path, lef_count, masters, buffers, reached, hold_total, hold_placed):
    names = [stage_name(placed)] + [stage_name(stage) for stage in stages]
    final = stages[-1]
    text = [f"Cells added after placement, {names[0]} to {names[-1]}", ""]
    text.append(f"placed DEF   {placed['path']}")
    for stage in stages:
        text.append(f"later DEF    {stage['path']}")
    text.append(f"netlist      {netlist_path} (of {names[-1]})")
    text.append(f"LEF          {lef_count} files, {len(masters)} masters")
    text.append("")

    tallies = [counts(placed, masters)] + [counts(stage, masters) for stage in stages]
    rows = [["instances in the DEF"] + names]
    for label, key in (("components", "components"), ("taps", "taps"), ("fill and decap", "fill"),
                       ("macros", "macros"), ("standard cells", "cells")):
        rows.append([label] + [f"{tally[key]:,}" for tally in tallies])
    rows.append(["standard cells and macros"] + [f"{tally['cells'] + tally['macros']:,}" for tally in tallies])
    text.extend(columns(rows))
    text.append("")

    diffs = [changes(placed, stage) for stage in stages]
    rows = [["since placement"] + names[1:] + [f"area um2, {names[-1]}"]]
    for kind in KIND_ORDER:
        values = [len(diff["added"].get(kind, [])) for diff in diffs]
        cell_area = sum(area(masters, final["components"][name]) for name in diffs[-1]["added"].get(kind, []))
        rows.append([f"added, {kind}"] + [f"{value:,}" for value in values] + [f"{cell_area:,.1f}"])
    total_area = sum(area(masters, final["components"][name]) for names_of in diffs[-1]["added"].values()
                     for name in names_of)
    rows.append(["added, all kinds"] + [f"{sum(len(v) for v in diff['added'].values()):,}" for diff in diffs]
                + [f"{total_area:,.1f}"])
    for kind in KIND_ORDER:
        values = [len(diff["removed"].get(kind, [])) for diff in diffs]
        if any(values):
            rows.append([f"removed, {kind}"] + [f"{value:,}" for value in values] + [""])
    rows.append(["removed, all kinds"] + [f"{sum(len(v) for v in diff['removed'].values()):,}" for diff in diffs]
                + [""])
    rows.append(["resized (other master)"] + [f"{diff['resized']:,}" for diff in diffs] + [""])
    rows.append(["fill and decap added"] + [f"{diff['fill']:,}" for diff in diffs] + [""])
    text.extend(columns(rows))

    for title, key in (("added", "added"), ("removed", "removed")):
        unknown = diffs[-1][key].get("other", [])
        if unknown:
            text.append(f"{title} at {names[-1]} and of no known kind: {', '.join(sorted(unknown)[:SHOWN])}"
                        + (" ..." if len(unknown) > SHOWN else ""))
    text.append("")

    text.append(f"Hold buffers of {names[-1]} by the endpoints that they finally drive "
                f"({hold_total:,} buffers, {hold_placed:,} of them there at {names[0]})")
    text.append("")
    order = ["register-file macro pins", "input-port registers", "other registers", "other endpoints", "mixed",
             "no load"]
    by_group = defaultdict(Counter)
    details = defaultdict(Counter)
    detail_area = Counter()
    for hold, (group, detail) in buffers.items():
        by_group[group][final["components"][hold]] += 1
        details[group][detail] += 1
        detail_area[(group, detail)] += area(masters, final["components"][hold])
    pins = defaultdict(Counter)
    through = Counter()
    for group, detail, via_logic in reached.values():
        pins[group][detail] += 1
        through[group] += via_logic
    present = [group for group in order if group in by_group or group in pins]

    rows = [["group", "buffers", "area um2", "endpoint pins", "through logic"]]
    for group in present:
        count = sum(by_group[group].values())
        cell_area = sum(number * area(masters, master) for master, number in by_group[group].items())
        listed = group in pins
        rows.append([group, f"{count:,}", f"{cell_area:,.1f}", f"{sum(pins[group].values()):,}" if listed else "",
                     f"{through[group]:,}" if listed else ""])
    text.extend(columns(rows))
    text.append("")
    text.append("A buffer is counted in the group of the pins that it reaches, or as mixed when they fall into")
    text.append(f"several groups. Pins are followed through delay cells and up to {LOGIC_LEVELS} levels of other logic,")
    text.append("and each pin is counted once.")
    text.append("")

    rows = [["group", "buffers serving", "buffers", "area um2"]]
    for group in present:
        for detail, count in sorted(details[group].items(), key=lambda item: (-item[1], item[0])):
            rows.append([group, detail, f"{count:,}", f"{detail_area[(group, detail)]:,.1f}"])
    text.extend(columns(rows))
    text.append("")

    rows = [["group", "delay cell", "count", "area um2"]]
    for group in present:
        for master, count in sorted(by_group[group].items(), key=lambda item: (-item[1], item[0])):
            rows.append([group, master, f"{count:,}", f"{count * area(masters, master):,.1f}"])
    text.extend(columns(rows))
    text.append("")

    rows = [["group", "endpoint pins", "count"]]
    for group in present:
        for detail, count in sorted(pins[group].items(), key=lambda item: (-item[1], item[0])):
            rows.append([group, detail, f"{count:,}"])
    text.extend(columns(rows))
    for group in ("mixed", "no load"):
        names_of = sorted(hold for hold, (label, _) in buffers.items() if label == group)
        if names_of:
            text.append(f"{group}: {', '.join(names_of[:SHOWN])}" + (" ..." if len(names_of) > SHOWN else ""))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, type=Path, help="DEF of the placed stage")
    parser.add_argument("--stage", action="append", type=Path, default=[],
                        help="DEF of an intermediate stage, in flow order")
    parser.add_argument("--final", required=True, type=Path, help="DEF of the stage to account for")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist of the same stage as --final")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="technology, cell or macro LEF")
    parser.add_argument("--setup", type=Path, help="the flow's setup.tcl, whose LEF files are read")
    parser.add_argument("--out", type=Path, help="file to write as well as standard output")
    args = parser.parse_args()

    # Read the libraries and the layouts
    lef_files = list(args.lef) + (setup_lefs(args.setup) if args.setup else [])
    if not lef_files:
        fail("no LEF given; name the files with --lef or the set-up script with --setup")
    masters = read_lefs(lef_files)
    placed = read_def(args.placed)
    stages = [read_def(path) for path in args.stage + [args.final]]
    for stage in stages:
        same_design(placed, stage, masters)
    final = stages[-1]

    # Match the netlist to the final DEF
    netlist = Netlist(args.netlist)
    if netlist.top != final["design"]:
        fail(f"{args.netlist} holds module {netlist.top}, {args.final} design {final['design']}")
    in_def = set(final["components"])
    in_netlist = set(netlist.instances)
    for label, missing in (("the netlist lacks", in_def - in_netlist), ("the DEF lacks", in_netlist - in_def)):
        if missing:
            fail(f"{label} {len(missing)} instances of the other, such as {', '.join(sorted(missing)[:SHOWN])}")
    for name, (master, _) in netlist.instances.items():
        if final["components"][name] != master:
            fail(f"instance {name} is {master} in the netlist and {final['components'][name]} in the DEF")
    unknown = sorted({master for master in final["components"].values()
                      if master not in masters and not PHYSICAL.match(master)})
    if unknown:
        fail(f"masters in no LEF given: {', '.join(unknown[:SHOWN])}")

    # Trace the hold buffers
    hold_names = [name for name, master in final["components"].items() if kind_of(name, master) == "hold"]
    hold_placed = sum(1 for name in hold_names if name in placed["components"])
    progress(f"tracing {len(hold_names)} hold buffers")
    buffers, reached = hold_groups(netlist, masters, hold_names)

    text = report(placed, stages, args.netlist, len(lef_files), masters, buffers, reached, len(hold_names),
                  hold_placed)
    print("\n".join(text))
    if args.out:
        command = shlex.join(["python3", "scripts/added_cells.py", *sys.argv[1:]])
        args.out.write_text(f"Generated by scripts/added_cells.py: {command}\n\n" + "\n".join(text) + "\n")
        progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
