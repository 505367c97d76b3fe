#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SHIFT_PERIOD_NS = 10
HEAD = [0, 1, 1, 0]
RESET_PORTS = {"rst_n": 1, "hresetn": 1}
SHIFT_PORTS = {"test_mode": 1, "scan_en": 1}
CLOCK_PORTS = ("clk", "hclk")


def log(message):
    print(f"scan-flush: {message}", flush=True)


def fail(message):
    print(f"scan-flush: FAIL: {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    if not path.is_file():
        fail(f"no chain report {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split()
    if header[:4] != ["chain", "clock", "flops", "inverted"]:
        fail(f"{path} starts with '{lines[0]}', not a chain report header")
    chains = {}
    for line in lines[1:]:
        match = re.match(r"(\d+)\s+(\w+)\s+(\d+)\s+(yes|no)\s+(\S.*)$", line)
        if not match:
            fail(f"cannot read the chain line '{line}' in {path}")
        chain = int(match.group(1))
        if chain in chains:
            fail(f"chain {chain} is listed twice in {path}")
        chains[chain] = {
            "clock": match.group(2),
            "flops": int(match.group(3)),
            "inverted": match.group(4) == "yes",
        }
    return chains


def read_ports(text):
    header = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if not header:
        fail("the netlist has no module")
    declarations = text[header.end():text.find("\n wire", header.end())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", declarations, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = high - low + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    return header.group(1), ports


# Cell instances: master, instance name and pin list
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
SPARE_FLOP = re.compile(r"^spare_[a-z]+_\d+_\d+$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def cell_masters(text):
    return {match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in ("module", "input", "output", "wire", "assign")}


def break_chain(text, chain):
    # Rewire the scan input of the chain's last flop around the flop before it
    qn_of = {}
    si_of = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        if not match.group(1).startswith("SDF"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        qn_of[pins.get("QN")] = match.group(2)
        si_of[match.group(2)] = pins.get("SI")
        spans[match.group(2)] = match.span(3)
    driver_of = {}
    for match in INSTANCE.finditer(text):
        if re.match(r"(BUF|INV|HB)\w*_ASAP7", match.group(1)):
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            driver_of[pins.get("Y")] = pins.get("A")
    for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M):
        driver_of[target.strip()] = source.strip()

    def flop_behind(net):
        for _ in range(16):
            if net in qn_of:
                return qn_of[net]
            net = driver_of.get(net)
        fail(f"cannot trace chain {chain} back from net {net}")

    last = flop_behind(f"scan_out[{chain}]")
    middle = flop_behind(si_of[last])
    start, end = spans[last]
    pins = text[start:end]
    rewired = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".SI({si_of[middle]} )", pins, count=1)
    log(f"break: chain {chain} now skips {middle}, the scan input of {last} is rewired to {si_of[middle]}")
    return text[:start] + rewired + text[end:]


def group_body(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.end()]
    fail("a Liberty group does not close")


BRACE = re.compile(r"[{}]")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
LIBERTY_STATE = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", re.M)


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text, re.M)
    return match.group(1).strip() if match else None


def expression(function, cell):
    # Liberty writes NOT, AND and OR as !, * and +; anything else is refused
    # rather than guessed
    converted = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", converted) or re.search(r"\w\s+\w", converted):
        fail(f"cannot translate the function '{function}' of {cell}")
    return converted


def cell_model(name, body):
    pins = {}
    for match in LIBERTY_PIN.finditer(body):
        pin = group_body(body, match.end() - 1)
        header = pin[:pin.find("{", 1)] if "{" in pin[1:] else pin
        pins[match.group(1)] = {
            "direction": attribute(header, "direction"),
            "function": attribute(header, "function"),
            "state_function": attribute(header, "state_function"),
        }
    signals = [pin for pin, item in pins.items() if item["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(signals)});"]
    for pin in signals:
        lines.append(f"  {pins[pin]['direction']} {pin};")

    # Flip-flops and latches assign without blocking, so that every flop of one
    # edge samples before any of them changes, whatever the simulator's order
    for kind, state, complement, group in LIBERTY_STATE.findall(body):
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        if kind == "ff":
            clocked = expression(attribute(group, "clocked_on"), name)
            update = f"{state} <= {expression(attribute(group, 'next_state'), name)};"
            lines.append(f"  wire clocked = {clocked};")
            events = ["posedge clocked"]
        else:
            lines.append(f"  wire enable = {expression(attribute(group, 'enable'), name)};")
            update = f"if (enable) {state} = {expression(attribute(group, 'data_in'), name)};"
            events = ["*"]
        if preset:
            lines.append(f"  wire preset = {expression(preset, name)};")
            update = f"if (preset) {state} <= 1'b1; else {update}"
            events.append("posedge preset")
        if clear:
            lines.append(f"  wire clear = {expression(clear, name)};")
            update = f"if (clear) {state} <= 1'b0; else {update}"
            events.append("posedge clear")
        trigger = "@*" if events[0] == "*" else "@(" + " or ".join(events) + ")"
        lines.append(f"  always {trigger} {update}")

    # Integrated clock gates: a latch open while the clock is low holds the enable
    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        def pin_with(flag):
            for pin in signals:
                if re.search(rf"^\s*pin\s*\(\s*\"?{pin}\"?\s*\)\s*\{{[^{{}}]*{flag}\s*:\s*true", body, re.M):
                    return pin
            fail(f"{name} has no {flag}")
        clock = pin_with("clock_gate_clock_pin")
        lines.append("  reg IQ;")
        lines.append(f"  always @* if (!{clock}) IQ = {pin_with('clock_gate_enable_pin')} | {pin_with('clock_gate_test_pin')};")
    elif attribute(body, "clock_gating_integrated_cell"):
        fail(f"{name} is a clock gate of an unknown kind")

    for pin in signals:
        item = pins[pin]
        if item["direction"] == "output":
            function = item["function"] or item["state_function"]
            if function is None:
                fail(f"{name} gives no function for {pin}")
            lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(masters, liberty_files, text, path):
    needed = {master for master in masters if not master.startswith("fakeregfile_")}
    models = {}
    for liberty in liberty_files:
        opener = gzip.open if liberty.suffix == ".gz" else open
        with opener(liberty, "rt") as handle:
            library = handle.read()
        for match in LIBERTY_CELL.finditer(library):
            if match.group(1) in needed and match.group(1) not in models:
                models[match.group(1)] = cell_model(match.group(1), group_body(library, match.end() - 1))

    # Cells that the Liberty files leave out must be physical only, with no pins
    for master in sorted(needed - set(models)):
        if re.search(rf"^\s*{master}\s+\S+\s*\(\s*\.", text, re.M):
            fail(f"no Liberty function for {master}, which has connected pins")
        models[master] = f"module {master};\nendmodule"
    path.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(models[master] for master in sorted(models)) + "\n")
    return len(models)


def write_bench(top, ports, cycles, path):
    chains = ports["scan_in"][1]
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if direction == "output":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if name in CLOCK_PORTS:
            connections.append(f".{name}(shift_clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name in RESET_PORTS:
            connections.append(f".{name}(1'b{RESET_PORTS[name]})")
        elif name in SHIFT_PORTS:
            connections.append(f".{name}(1'b{SHIFT_PORTS[name]})")
        else:
            connections.append(f".{name}({size}'d0)")
    half = SHIFT_PERIOD_NS // 2
    path.write_text(f"""`timescale 1ns/10ps
module scan_flush_tb;
  reg shift_clock = 1'b0;
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;

  {top} dut ({", ".join(connections)});

  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{half - 1};
      $fdisplay(response, "%b", scan_out);
      #1 shift_clock = 1'b1;
      #{half} shift_clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end
endmodule
""")


def run(command, cwd, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"cannot run {command[0]}")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} took longer than {timeout} s, see {log_path}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return time.monotonic() - started


def actual_delay(sent, received):
    # Find the shift count and polarity that explain the whole response, for the failure message
    for lag in range(len(received) - 64):
        for polarity in (0, 1):
            if all(received[cycle] == str(sent[cycle - lag] ^ polarity) for cycle in range(lag, len(received))):
                return lag, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", type=Path, default=Path("build/flow/3_place/sru.v"))
    parser.add_argument("--report", type=Path, default=Path("build/flow/3_place/scan_chains.rpt"))
    parser.add_argument("--out", type=Path, default=Path("build/scan-flush"))
    parser.add_argument("--liberty", type=Path, help="the kit's NLDM folder; default $FLOW_HOME/platforms/asap7/lib/NLDM")
    parser.add_argument("--macros", type=Path, nargs="+", default=sorted(Path("sim").glob("fakeregfile_*.sv")))
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN", help="rewire one scan input of this chain in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.monotonic()

    # Find the kit's libraries ahead of any work
    if args.liberty is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set; set it to the flow installation that holds platforms/asap7, or give --liberty")
        args.liberty = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    if not args.liberty.is_dir():
        fail(f"the kit's Liberty folder {args.liberty} does not exist; check FLOW_HOME or --liberty")

    # Read the chain report and the netlist
    chains = read_chains(args.report)
    log(f"{len(chains)} chains in {args.report}")
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    text = args.netlist.read_text()
    top, ports = read_ports(text)
    for name in ("scan_in", "scan_out", *CLOCK_PORTS, *RESET_PORTS, *SHIFT_PORTS):
        if name not in ports:
            fail(f"the netlist has no port {name}")
    count = ports["scan_in"][1]
    if ports["scan_out"][1] != count:
        fail(f"{count} scan inputs but {ports['scan_out'][1]} scan outputs")
    if sorted(chains) != list(range(count)):
        absent = sorted(set(range(count)) - set(chains))
        extra = sorted(set(chains) - set(range(count)))
        fail(f"the report misses chains {absent} and has chains {extra} without ports")
    masters = cell_masters(text)
    # Spare flip-flops stand on no chain by plan, so they are counted apart
    flops = [match for match in INSTANCE.finditer(text) if match.group(1).startswith("SDF")]
    spares = sum(1 for match in flops if SPARE_FLOP.match(match.group(2).lstrip("\\")))
    scan_flops = len(flops) - spares
    listed = sum(chain["flops"] for chain in chains.values())
    log(f"{top}: {scan_flops} scan flops in the netlist and {spares} spare flops, {listed} on the chains of the report")
    if scan_flops != listed:
        fail(f"{scan_flops - listed} scan flops are on no chain of the report")

    # Prepare the build folder, breaking a copy of the netlist if asked
    work = args.out / (f"break-{args.broken}" if args.broken is not None else "flush")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    netlist = args.netlist.resolve()
    if args.broken is not None:
        if args.broken not in chains:
            fail(f"there is no chain {args.broken} to break")
        netlist = (work / args.netlist.name).resolve()
        netlist.write_text(break_chain(text, args.broken))

    # Draw the stimulus: a fixed head, then a random stream on every scan input
    longest = max(chain["flops"] for chain in chains.values())
    cycles = 2 * longest + 2 * len(HEAD) + 64
    generator = random.Random(args.seed)
    stimulus = [[bit] * count for bit in HEAD]
    stimulus += [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles - len(HEAD))]
    (work / "stimulus.txt").write_text("".join("".join(str(row[chain]) for chain in reversed(range(count))) + "\n" for row in stimulus))

    # Build the simulation
    liberty_files = sorted(path for flavour in ("RVT", "LVT", "SLVT") for path in args.liberty.glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*"))
    if not liberty_files:
        fail(f"no Liberty files in {args.liberty}")
    for path in args.macros:
        if not path.is_file():
            fail(f"no macro model {path}")
    modelled = write_cell_models(masters, liberty_files, text, work / "cells.v")
    write_bench(top, ports, cycles, work / "scan_flush_tb.sv")
    log(f"{modelled} cell types modelled from {len(liberty_files)} Liberty files; {cycles} shift cycles at {SHIFT_PERIOD_NS} ns")
    sources = ["cells.v", *(str(path.resolve()) for path in args.macros), str(netlist), "scan_flush_tb.sv"]
    if args.simulator == "verilator":
        log(f"compiling with Verilator on {args.threads} threads")
        compile_command = ["verilator", "--binary", "--timing", "--top-module", "scan_flush_tb", "--x-initial", "unique",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(args.threads), "--Mdir", "model", "-o", "flush", *sources]
        simulate_command = ["model/flush", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        log("compiling with Icarus")
        compile_command = ["iverilog", "-g2012", "-o", "flush.vvp", "-s", "scan_flush_tb", *sources]
        simulate_command = ["vvp", "-n", "flush.vvp"]
    elapsed = run(compile_command, work, work / "compile.log", args.timeout)
    log(f"compiled in {elapsed:.0f} s, shifting")
    elapsed = run(simulate_command, work, work / "simulate.log", args.timeout)
    log(f"simulated in {elapsed:.0f} s")

    # Compare every scan output with its scan input, delayed by the chain's length
    responses = (work / "response.txt").read_text().split()
    if len(responses) != cycles or any(len(line) != count for line in responses):
        fail(f"the response holds {len(responses)} lines, not {cycles} of {count} bits")
    failed = 0
    for chain in range(count):
        expected = chains[chain]
        length = expected["flops"]
        sent = [row[chain] for row in stimulus]
        received = [line[count - 1 - chain] for line in responses]
        mismatches = [cycle for cycle in range(length, cycles) if received[cycle] != str(sent[cycle - length] ^ expected["inverted"])]
        polarity = "inverted" if expected["inverted"] else "not inverted"
        summary = f"chain {chain} on {expected['clock']}, {length} flops, {polarity}"
        if not mismatches:
            log(f"{summary}: {cycles - length} bits returned in step, pass")
            continue
        failed += 1
        delay = actual_delay(sent, received)
        if delay:
            found = f"the output follows the input after {delay[0]} shifts, {'inverted' if delay[1] else 'not inverted'}"
        else:
            found = f"the output follows no delay of the input ({''.join(sorted(set(received)))} seen)"
        log(f"{summary}: {len(mismatches)} of {cycles - length} bits wrong from cycle {mismatches[0]}; {found}, FAIL")

    log(f"{count - failed} of {count} chains pass in {time.monotonic() - started:.0f} s")
    if failed:
        fail(f"{failed} chains do not shift as the report says")


if __name__ == "__main__":
    main()
