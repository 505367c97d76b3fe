#!/usr/bin/env python3
# Activity of a netlist for power

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_flush import cell_masters, read_ports, write_cell_models

BENCHES = {"idle": Path("sim/power_idle_tb.sv")}
SETTLE_CYCLES = 400
WINDOW_CYCLES = 2000


def log(message):
    print(f"power-activity: {message}", flush=True)


def fail(message):
    print(f"power-activity: FAIL: {message}", flush=True)
    sys.exit(1)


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


def dump_span(path):
    # Give the first and last time of a VCD in ns, which the power analysis takes as its window
    scale = None
    first = None
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"$timescale"):
                match = re.match(rb"\$timescale\s+1(ps|ns)\s+\$end", line)
                if not match:
                    fail(f"{path} has the timescale '{line.decode().strip()}', not 1ps or 1ns")
                scale = 1e-3 if match.group(1) == b"ps" else 1.0
            elif line.startswith(b"#"):
                first = int(line[1:])
                break
        handle.seek(max(0, path.stat().st_size - 65536))
        times = re.findall(rb"^#(\d+)\s*$", handle.read(), re.M)
    if scale is None or first is None or not times:
        fail(f"{path} has no timescale or no time step")
    return first * scale, int(times[-1]) * scale


def main():
    parser = argparse.ArgumentParser(description="Simulate a netlist under a named activity and dump a VCD of a window")
    parser.add_argument("--activity", choices=sorted(BENCHES), default="idle")
    parser.add_argument("--netlist", type=Path, default=Path("build/flow/7_eco/sru.v"))
    parser.add_argument("--out", type=Path, default=Path("build/flow/power"))
    parser.add_argument("--liberty", type=Path, help="the kit's NLDM folder; default $FLOW_HOME/platforms/asap7/lib/NLDM")
    parser.add_argument("--macros", type=Path, nargs="+", default=sorted(Path("sim").glob("fakeregfile_*.sv")))
    parser.add_argument("--settle", type=int, default=SETTLE_CYCLES, help="clk cycles from reset to the window")
    parser.add_argument("--window", type=int, default=WINDOW_CYCLES, help="clk cycles in the dump")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator", help="the command that compiles Verilator's options")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.monotonic()

    # Find the kit's libraries and the inputs ahead of any work
    if args.liberty is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set; set it to the flow installation that holds platforms/asap7, or give --liberty")
        args.liberty = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    if not args.liberty.is_dir():
        fail(f"the kit's Liberty folder {args.liberty} does not exist; check FLOW_HOME or --liberty")
    bench = BENCHES[args.activity]
    for path in (args.netlist, bench, *args.macros):
        if not path.is_file():
            fail(f"no file {path}")
    if args.settle < 1 or args.window < 1:
        fail("the settling time and the window must be at least one cycle")

    # Read the netlist
    text = args.netlist.read_text()
    top, ports = read_ports(text)
    masters = cell_masters(text)
    log(f"{args.netlist}: module {top}, {len(ports)} ports, {len(masters)} cell types")

    # Prepare the build folder
    work = args.out / args.activity
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    dump = work / f"{args.activity}.vcd"

    # Model the cells from the typical Liberty files
    liberty_files = sorted(path for flavour in ("RVT", "LVT", "SLVT") for path in args.liberty.glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*"))
    if not liberty_files:
        fail(f"no Liberty files in {args.liberty}")
    modelled = write_cell_models(masters, liberty_files, text, work / "cells.v")
    log(f"{modelled} cell types modelled from {len(liberty_files)} Liberty files")

    # Build the simulation with tracing
    sources = ["cells.v", *(str(path.resolve()) for path in args.macros), str(args.netlist.resolve()), str(bench.resolve())]
    bench_top = bench.stem
    log(f"compiling {bench} with {args.verilator} on {args.threads} threads")
    compile_command = [*shlex.split(args.verilator), "--binary", "--timing", "--trace", "--trace-underscore", "--top-module", bench_top, "--x-initial", "unique",
                       f"-GSETTLE_CYCLES={args.settle}", f"-GWINDOW_CYCLES={args.window}",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(args.threads), "--Mdir", "model", "-o", "activity", *sources]
    elapsed = run(compile_command, work, work / "compile.log", args.timeout)
    log(f"compiled in {elapsed:.0f} s, simulating {args.settle} settling and {args.window} dumped clk cycles")

    # Simulate and dump the window
    simulate_command = ["model/activity", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", f"+dump={dump.name}"]
    elapsed = run(simulate_command, work, work / "simulate.log", args.timeout)
    lines = (work / "simulate.log").read_text().splitlines()
    for line in lines:
        if line.startswith("idle-power:"):
            log(line.split(":", 1)[1].strip())
    log(f"simulated in {elapsed:.0f} s")
    if not any(line.startswith("idle-power: PASS") for line in lines):
        fail(f"the testbench did not pass, see {work / 'simulate.log'}")

    # Record the window beside the dump
    window = None
    for line in lines:
        match = re.match(r"idle-power: window from (\S+) to (\S+) ns, (\d+) clk cycles", line)
        if match:
            window = match.groups()
    if window is None:
        fail(f"the testbench gave no window, see {work / 'simulate.log'}")
    if not dump.is_file() or dump.stat().st_size == 0:
        fail(f"no dump {dump}")
    start, end = dump_span(dump)
    if abs(start - float(window[0])) > 0.002 or abs(end - float(window[1])) > 0.002:
        fail(f"{dump} spans {start:.3f} to {end:.3f} ns, not the window")
    (work / "window.txt").write_text(f"activity {args.activity}\nnetlist {args.netlist.resolve()}\n"
                                     f"start_ns {window[0]}\nend_ns {window[1]}\nclk_cycles {window[2]}\n"
                                     f"scope {bench_top}/dut\ndump {dump.resolve()}\n")
    log(f"wrote {dump} ({dump.stat().st_size / 1e6:.1f} MB) and {work / 'window.txt'} in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
