#!/usr/bin/env python3
# Changed logic of a revision, by register name

import argparse
import fnmatch
import json
import re
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import NetlistError, to_python  # noqa: E402

WORDS = 128
MAX_CELLS = 400


def log(message):
    print(f"eco diff: {message}", flush=True)


def fail(message):
    print(f"eco diff: FAIL: {message}", flush=True)
    sys.exit(1)


def setup_libraries(path):
    text = Path(path).read_text()
    found = []
    for name in ("libs(ss)", "macro_libs(ss)"):
        match = re.search(rf"^set {re.escape(name)} \{{([^}}]*)\}}", text, re.M)
        if not match:
            fail(f"{path} sets no {name}")
        found += match.group(1).split()
    return found


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def informative(value, least):
    # A net that is almost constant over the patterns says little about its function
    ones = int(sum(bin(int(word)).count("1") for word in value))
    return least <= ones <= len(value) * 64 - least


def signature_index(simulation, least):
    index = {}
    for net, value in simulation.values.items():
        if net in ("1'b0", "1'b1") or net not in simulation.drivers:
            continue
        if not informative(value, least):
            continue
        index.setdefault(value.tobytes(), []).append(net)
    return index


def verilog_name(net):
    return "w_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def cell_expression(text, pins):
    expression = to_python(text)
    expression = re.sub(r"p\['([^']+)'\]", lambda match: pins[match.group(1)], expression)
    return expression.replace("ONE", "1'b1").replace("ZERO", "1'b0")


def main():
    parser = argparse.ArgumentParser(description="Find the endpoints that a revision changes and the logic that it adds")
    parser.add_argument("--base", required=True, help="final netlist of the base layout")
    parser.add_argument("--revision", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--setup", help="technology set-up of the flow, for the Liberty files")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, in place of the set-up's")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--ignore", nargs="*", default=[], metavar="PATTERN",
                        help="endpoints, instances or ports left out of the comparison (scan outputs, spare cells)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--least", type=int, default=16, help="fewest ones and zeros of a net that the new logic may start from")
    parser.add_argument("--out", type=Path, required=True, help="folder for changes.json, new_logic.v and the report")
    args = parser.parse_args()
    started = time.monotonic()
    args.out.mkdir(parents=True, exist_ok=True)

    # Read the libraries and both netlists
    try:
        paths = args.liberty + (setup_libraries(args.setup) if args.setup else [])
        if not paths:
            fail("no Liberty files; give --setup or --liberty")
        library = netlist_sim.read_liberty(paths)
        base = netlist_sim.Netlist(args.base)
        revision = netlist_sim.Netlist(args.revision)
    except (NetlistError, OSError) as error:
        fail(str(error))
    log(f"read {len(library)} library cells, the base's {len(base.instances)} instances and the revision's {len(revision.instances)}")

    # Simulate both from the same free inputs
    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        held[name] = int(value)
    skip = lambda instance: matches(instance.name, args.ignore)
    try:
        base_sim = netlist_sim.Simulation(base, library, held, skip)
        revision_sim = netlist_sim.Simulation(revision, library, held, skip)
        keys = set(base_sim.free_keys()) | set(revision_sim.free_keys())
        free = netlist_sim.free_values(keys, WORDS, args.seed)
        base_sim.run(free, WORDS)
        revision_sim.run(free, WORDS)
        base_ends = base_sim.endpoints()
        revision_ends = revision_sim.endpoints()
    except NetlistError as error:
        fail(str(error))
    log(f"simulated {WORDS * 64} patterns: {len(base_ends)} endpoints in the base, {len(revision_ends)} in the revision")

    # Compare the endpoints by name
    kept = lambda name: not matches(name.removeprefix("port:"), args.ignore) and not matches(name.split("/")[0], args.ignore)
    only_base = sorted(name for name in base_ends if name not in revision_ends and kept(name))
    only_revision = sorted(name for name in revision_ends if name not in base_ends and kept(name))
    if only_base or only_revision:
        for name in only_base[:10]:
            log(f"only in the base: {name}")
        for name in only_revision[:10]:
            log(f"only in the revision: {name}")
        fail(f"{len(only_base)} endpoints only in the base and {len(only_revision)} only in the revision; "
             "a metal-only change keeps every register, clock gate, macro pin and port")
    changed = []
    for name in sorted(revision_ends):
        if not kept(name):
            continue
        base_value, base_pins = base_ends[name]
        revision_value, revision_pins = revision_ends[name]
        if not np.array_equal(base_value, revision_value):
            differing = int(sum(bin(int(word)).count("1") for word in base_value ^ revision_value))
            changed.append((name, base_pins, revision_pins, differing))
    if not changed:
        fail("no endpoint changed; the revision's netlist behaves as the base's on every pattern")
    for name, _, _, differing in changed:
        log(f"changed: {name} (differs on {differing} of {WORDS * 64} patterns)")
    for name, base_pins, revision_pins, _ in changed:
        if base_pins[0][0] == "port" or len(base_pins) != 1 or len(revision_pins) != 1:
            fail(f"{name} changed, and only a register's data pin, a clock gate's enable or a macro input can be moved")

    # Walk back from each changed endpoint to nets that the base already has
    index = signature_index(base_sim, args.least)
    values = revision_sim.values
    logic = {item[0].name: item for item in revision_sim.logic}
    boundary = {}
    cells = {}
    order = []

    def visit(net):
        if net in boundary or net in cells:
            return
        if net in ("1'b0", "1'b1"):
            boundary[net] = {"constant": int(net[-1])}
            return
        if net in held:
            boundary[net] = {"base": [net], "inverted": False, "complement": []}
            return
        value = values.get(net)
        if value is None:
            fail(f"the revision's net {net} has no value")
        for inverted, signature in ((False, value), (True, ~value)):
            found = index.get(signature.tobytes())
            if found:
                # The base nets of the other polarity let the mapping drop an inverter
                other = index.get((~signature).tobytes(), [])
                boundary[net] = {"base": sorted(found, key=lambda name: (name != net, name)), "inverted": inverted,
                                 "complement": sorted(other)}
                return
        driver = revision_sim.drivers.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            fail(f"the revision's net {net} has no equal in the base and no driving cell to walk through")
        instance_name, _ = driver
        entry = logic.get(instance_name)
        if entry is None:
            fail(f"the revision's net {net} is driven by {instance_name}, which is no logic cell and has no equal in the base")
        instance, cell, pins = entry
        cells[net] = (instance, cell, pins)
        if len(cells) > MAX_CELLS:
            fail(f"the new logic passes {MAX_CELLS} cells; the change is too large for spare cells")
        for pin in cell.inputs:
            visit(pins[pin])
        order.append(net)

    outputs = {}
    for name, base_pins, revision_pins, differing in changed:
        instance_name, pin = revision_pins[0]
        _, _, pins = (revision_sim.registers.get(instance_name) or revision_sim.gates.get(instance_name)
                      or revision_sim.boxes.get(instance_name))
        net = pins[pin]
        visit(net)
        kind = "register" if instance_name in revision_sim.registers else "gate" if instance_name in revision_sim.gates else "macro"
        outputs[name] = {"endpoint": f"{base_pins[0][0]}/{base_pins[0][1]}", "revision_net": net, "kind": kind,
                         "differs": differing, "patterns": WORDS * 64}

    # Write the new logic as a module whose inputs are base nets
    inputs = sorted(net for net in boundary if "base" in boundary[net])
    input_names = {net: f"i{position}" for position, net in enumerate(inputs)}
    output_nets = sorted({item["revision_net"] for item in outputs.values()})
    output_names = {net: f"o{position}" for position, net in enumerate(output_nets)}
    lines = [f"module eco_logic ({', '.join(list(input_names.values()) + list(output_names.values()))});"]
    lines += [f"  input {name};" for name in input_names.values()]
    lines += [f"  output {name};" for name in output_names.values()]
    signal = {}
    for net, item in boundary.items():
        if "constant" in item:
            signal[net] = f"1'b{item['constant']}"
        else:
            signal[net] = f"(~{input_names[net]})" if item["inverted"] else input_names[net]
    done = set()
    statements = []
    new_cells = []
    for net in order:
        instance, cell, pins = cells[net]
        if instance.name in done:
            continue
        done.add(instance.name)
        new_cells.append({"instance": instance.name, "master": cell.name, "pins": pins})
        for pin, text in cell.functions.items():
            out = pins.get(pin)
            if out is None:
                continue
            mapped = {input_pin: signal.get(pins[input_pin], verilog_name(pins[input_pin])) for input_pin in cell.inputs}
            signal.setdefault(out, verilog_name(out))
            lines.append(f"  wire {verilog_name(out)};")
            statements.append(f"  assign {verilog_name(out)} = {cell_expression(text, mapped)};  // {instance.name} {cell.name}")
    lines += statements
    for net, name in output_names.items():
        lines.append(f"  assign {name} = {signal[net]};")
    lines.append("endmodule")
    (args.out / "new_logic.v").write_text("\n".join(lines) + "\n")

    # Keep the new logic's values on the patterns, so that its mapping can be checked
    patterns = {input_names[net]: values[net].tolist() for net in inputs}
    patterns.update({name: values[net].tolist() for net, name in output_names.items()})
    changes = {
        "endpoints": [{"name": name, **item, "output": output_names[item["revision_net"]]} for name, item in outputs.items()],
        "inputs": [{"port": input_names[net], "revision_net": net, "base": boundary[net]["base"],
                    "inverted": boundary[net]["inverted"], "complement": boundary[net]["complement"]} for net in inputs],
        "cells": new_cells,
        "constants": {net: item["constant"] for net, item in boundary.items() if "constant" in item},
        "patterns": patterns,
    }
    (args.out / "changes.json").write_text(json.dumps(changes, indent=1) + "\n")

    # Ask the layout for the pins of every net the new logic may start from, and of each moved pin
    asked = [f"net\t{name}" for net in inputs for name in boundary[net]["base"] + boundary[net]["complement"]]
    asked += ["pin\t" + "\t".join(item["endpoint"].rsplit("/", 1)) for item in outputs.values()]
    (args.out / "query.txt").write_text("\n".join(sorted(set(asked))) + "\n")

    # Report
    report = ["Changed endpoints", ""]
    for name, item in outputs.items():
        report.append(f"  {name}: {item['endpoint']} moves to the revision's {item['revision_net']}")
    report += ["", f"New logic: {len(new_cells)} cells of the revision's netlist", ""]
    for item in new_cells:
        report.append(f"  {item['instance']} ({item['master']})")
    report += ["", f"Inputs: {len(inputs)} base nets", ""]
    for net in inputs:
        item = boundary[net]
        polarity = "the complement of " if item["inverted"] else ""
        others = f" and {len(item['base']) - 1} equal nets" if len(item["base"]) > 1 else ""
        complement = f", {len(item['complement'])} of its complement" if item["complement"] else ""
        report.append(f"  {input_names[net]}: {polarity}{item['base'][0]}{others}{complement} (the revision's {net})")
    (args.out / "eco_diff.rpt").write_text("\n".join(report) + "\n")
    for line in report:
        if line:
            log(line.strip())
    log(f"wrote {args.out / 'new_logic.v'} and {args.out / 'changes.json'} in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
