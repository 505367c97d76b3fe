#!/usr/bin/env python3
"""Patched testbench against the base RTL."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

KEEP_GOING = "+keep_going"
NAMES_LINE = re.compile(r"^named checks:(.*)$", re.MULTILINE)
FAIL_LINE = re.compile(r"^BENCH FAIL (.*)$", re.MULTILINE)
SUMMARY = re.compile(r"^\d+ named checks failed$")


# Judge the runs: every named check fails somewhere, and nothing else fails
def judge(logs):
    problems = []
    names = None
    failed = {}
    for run, text in sorted(logs.items()):
        listed = NAMES_LINE.findall(text)
        if not listed:
            problems.append(f"{run}: the log lists no named checks, so the bench did not start")
            continue
        run_names = listed[0].split()
        if names is None:
            names = run_names
        elif run_names != names:
            problems.append(f"{run}: lists other named checks than the other runs")

        named = 0
        for line in FAIL_LINE.findall(text):
            name = line.split(":", 1)[0]
            if name in run_names:
                failed.setdefault(name, {})
                failed[name][run] = failed[name].get(run, 0) + 1
                named += 1
            elif not SUMMARY.match(line):
                problems.append(f"{run}: a check that the base must pass failed: {line}")
        last = text.rstrip().splitlines()[-1] if text.strip() else ""
        finished = [line for line in text.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        verdict = finished[-1] if finished else ""
        if named == 0 and verdict != "BENCH PASS":
            problems.append(f"{run}: ended without BENCH PASS and with no named check failed ({last})")
        if named > 0 and not SUMMARY.match(verdict.removeprefix("BENCH FAIL ")):
            problems.append(f"{run}: did not run to its end after its named checks failed ({last})")

    for name in names or []:
        if not failed.get(name):
            problems.append(f"{name}: passed on the base RTL, so it does not test the revision")
    return names or [], failed, problems


def write_inputs(base, revision, work, flow):
    design = json.loads(revision.read_text())
    design["files"] = json.loads(base.read_text())["files"]
    design["inc"] = json.loads(base.read_text())["inc"]
    design["bench"]["plusargs"] = [f"{args} {KEEP_GOING}" for args in design["bench"]["plusargs"]]
    work.mkdir(parents=True, exist_ok=True)
    (work / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    config = work / "bench_base.toml"
    config.write_text(
        '# The revision\'s testbench on the base RTL, every named check reported\n'
        'include = ["signoff/sru_eco.limits.toml", "signoff/sru_common.toml"]\n'
        f'design = "{work / "design.json"}"\n'
        '\n[vars]\n'
        f'flow = "{flow}"\n')
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="the base's design.json")
    parser.add_argument("--revision", type=Path, required=True, help="the revision's design.json")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--flow", required=True, help="the flow folder, for the configuration's paths")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Run the bench under sign-off, which fails it on the base as it should
    config = write_inputs(args.base, args.revision, args.work, args.flow)
    out = args.work / "signoff"
    print(f"revision bench on base: running the patched testbench on the base RTL in {out}")
    result = subprocess.run(["signoff", "run", str(config), "--only", "design,bench", "--out", str(out),
                             "-j", str(args.threads)], capture_output=True, text=True)
    (args.work / "signoff.log").write_text(result.stdout + result.stderr)
    report = out / "report.json"
    if not report.exists():
        print(result.stdout + result.stderr)
        print("revision bench on base: FAIL: sign-off wrote no report")
        sys.exit(1)
    checks = json.loads(report.read_text())["checks"]
    if checks.get("design", {}).get("status") != "pass":
        print("revision bench on base: FAIL: the design check did not pass; see", args.work / "signoff.log")
        sys.exit(1)

    # Read each run's log
    logs = {}
    for item in checks["bench"]["items"]:
        if not item["name"].startswith("run/"):
            continue
        run = item["name"].removeprefix("run/")
        log = out / "bench" / f"run.{run}.log"
        logs[run] = log.read_text() if log.exists() else ""
    if not logs:
        print("revision bench on base: FAIL: sign-off ran no bench run; see", args.work / "signoff.log")
        sys.exit(1)

    names, failed, problems = judge(logs)
    for name in names:
        runs = ", ".join(f"{run} ({count}x)" for run, count in failed.get(name, {}).items()) or "none"
        print(f"revision bench on base: {name:30s} failed in {runs}")
    for problem in problems:
        print(f"revision bench on base: {problem}")
    if problems:
        print(f"revision bench on base: FAIL: {len(problems)} problems")
        sys.exit(1)
    print(f"revision bench on base: PASS: each of the {len(names)} named checks fails on the base RTL, "
          f"and the other checks pass in all {len(logs)} runs")


if __name__ == "__main__":
    main()
