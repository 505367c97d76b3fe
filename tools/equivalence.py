#!/usr/bin/env python3
# Equivalence of a netlist to the RTL

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist is refused",
    4: "the job, a library or the reference is refused",
    5: "the checker could not run",
}
# Reference findings that only list the names in use
PLAIN_FINDINGS = {"wire", "memory", "module", "file", "box"}


def log(message):
    print(f"equivalence: {message}", flush=True)


def fail(message):
    print(f"equivalence: FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, cwd, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"cannot run {command[0]}")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran longer than {timeout} s, see {log_path}")
    return result.returncode, time.monotonic() - started


def setup_libraries(path):
    # The slow corner's cell libraries, then the macros', as synthesis reads them
    text = path.read_text()
    found = []
    for name in ("libs(ss)", "macro_libs(ss)"):
        match = re.search(rf"^set {re.escape(name)} \{{([^}}]*)\}}", text, re.M)
        if not match:
            fail(f"{path} sets no {name}")
        found += match.group(1).split()
    for library in found:
        if not Path(library).is_file():
            fail(f"no library {library}")
    return [os.path.realpath(library) for library in found]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True, help="working folder; the netlist must lie in its inputs folder")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--setup", type=Path, required=True, help="technology set-up of the flow")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--include", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE", help="inputs held at a constant")
    parser.add_argument("--remove-output", nargs="*", default=[], metavar="PORT", help="outputs that the netlist copy lacks")
    parser.add_argument("--hints", type=Path, help="stages folder of the synthesis that made the netlist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget of the proof in seconds")
    args = parser.parse_args()
    started = time.monotonic()

    # Resolve every path, since the checker refuses symbolic links
    work = Path(os.path.realpath(args.work))
    inputs = work / "inputs"
    netlist = Path(os.path.realpath(args.netlist))
    if netlist.parent != inputs:
        fail(f"the netlist {netlist} is not in {inputs}")
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    libraries = setup_libraries(args.setup)
    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"cannot hold {item}; give PORT=0 or PORT=1")
        held[name] = value

    # Write the reference from the RTL
    reference = inputs / "reference.v"
    findings = inputs / "reference.findings"
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(reference), "--findings", str(findings)]
    for library in libraries:
        command += ["--lib", library]
    for folder in args.include:
        command += ["-I", folder]
    for port in args.remove_output:
        command += ["--remove-port", port]
    command += args.rtl
    status, elapsed = run(command, Path.cwd(), work / "reference.log", 600)
    if status != 0 or not reference.is_file():
        fail(f"the reference was not written (exit {status}), see {work / 'reference.log'}")
    kinds = {}
    for line in findings.read_text().splitlines():
        kind, _, place = line.partition(" ")
        kinds.setdefault(kind, []).append(place)
    if "stop" in kinds:
        fail(f"the reference stopped: {kinds['stop'][0]}")
    unusual = {kind: places for kind, places in kinds.items() if kind not in PLAIN_FINDINGS}
    log(f"reference written in {elapsed:.0f} s from {len(args.rtl)} files")
    for kind, places in sorted(unusual.items()):
        log(f"reference finding: {kind} ({len(places)}), such as {places[0]}")

    # Write the job
    job = work / "job.yaml"
    report = work / "report.json"
    lines = [
        "input_paths:",
        f"  - ['inputs/{reference.name}', 'inputs/{reference.name}.boxes']",
        f"  - ['inputs/{netlist.name}', 'inputs/{reference.name}.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks need the pulse guard off. Glitches and crossings then go
    # unchecked here and are left to the crossing check of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    if args.hints:
        if not args.hints.is_dir():
            fail(f"no hints folder {args.hints}")
        lines.append(f"hints: {quoted([os.path.realpath(args.hints)])}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: {report.name}",
        "log_file: eqcheck.log",
    ]
    job.write_text("\n".join(lines) + "\n")
    hints = f"hints from {args.hints}" if args.hints else "no hints"
    log(f"proving {netlist.name} against the RTL, clocks {' '.join(args.clock)}, {hints}, budget {args.budget} s")

    # Run the proof in the working folder
    report.unlink(missing_ok=True)
    status, elapsed = run(["eqcheck", "--config", job.name], work, work / "run.log", args.budget + 300)
    run_lines = (work / "run.log").read_text().splitlines()
    verdict_lines = [line for line in run_lines if "Verdict:" in line]
    for line in run_lines:
        if "Verdict:" in line or "Found difference for" in line:
            log(line.split("[eqcheck] ", 1)[-1])
    if not verdict_lines:
        fail(f"the checker gave no verdict (exit {status}), see {work / 'run.log'}")

    # Tell whether the hints carried the proof
    try:
        hints_result = json.loads(report.read_text()).get("hints")
    except (OSError, ValueError):
        hints_result = None
    if hints_result:
        log(f"hints: {hints_result[:160]}")
    if status != 0:
        fail(f"{VERDICTS.get(status, 'unknown exit')} (exit {status}) after {elapsed:.0f} s, see {work / 'run.log'}")

    # Read the figures of the pass from its report
    try:
        result = json.loads(report.read_text())
        counted = result["counted"]
        points = result["designs"][0]["compare_points"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read {report}: {error}")
    if result.get("verdict") != "EQUIVALENT":
        fail(f"exit 0 but the report says {result.get('verdict')}")
    if any(counted["instances_dropped"]) or points["one_sided"] or any(points["skipped"].values()):
        fail(f"the proof left points out: dropped {counted['instances_dropped']}, one-sided {points['one_sided']}, skipped {points['skipped']}")
    log(f"compared {counted['outputs_compared']} outputs and {counted['box_pins_compared']} macro pins, "
        f"{counted['stores'][0]} registers in the RTL and {counted['stores'][1]} in the netlist")
    log(f"PASS in {elapsed:.0f} s of proof, {time.monotonic() - started:.0f} s in all, peak {result['resources']['peak_rss_mb']} MB")


if __name__ == "__main__":
    main()
