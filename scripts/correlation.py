#!/usr/bin/env python3
"""Estimated against extracted capacitance and slack"""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

from pending import pending_rows
from rc_fit import Spef, read_nets

# Routed length classes of signal nets, in um
# A net belongs to a layer in the breakdown when this share of its length runs there
LAYER_SHARE = 0.6

LENGTH_CLASSES = [("signal <10 um", 0.0, 10.0), ("signal 10-50 um", 10.0, 50.0),
                  ("signal 50-200 um", 50.0, 200.0), ("signal >200 um", 200.0, math.inf)]


def fail_input(message):
    raise SystemExit(f"correlation: {message}")


def read_table(path, columns):
    """Header fields and rows of a dump of correlation.tcl."""
    path = Path(path)
    if not path.is_file():
        fail_input(f"no file {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# ") or lines[1].split() != columns:
        fail_input(f"{path} does not start with a comment and the columns {' '.join(columns)}")
    fields = lines[0][2:].split()
    header = dict(zip(fields[0::2], fields[1::2]))
    rows = []
    for number, line in enumerate(lines[2:], 3):
        row = line.split()
        if len(row) != len(columns):
            fail_input(f"{path}:{number}: cannot read '{line}'")
        rows.append(row)
    if not rows:
        fail_input(f"{path} holds no rows")
    return header, rows


def number(text, path):
    """A slack or capacitance; INF for an endpoint that no clock constrains."""
    if text in ("INF", "-INF", "inf", "-inf"):
        return math.inf if not text.startswith("-") else -math.inf
    try:
        value = float(text)
    except ValueError:
        fail_input(f"{path}: cannot read the number '{text}'")
    return math.inf if abs(value) >= 1e29 else value


def read_paths(path):
    """Worst slack and data path nets of each endpoint, and how many paths a group were asked for."""
    path = Path(path)
    if not path.is_file():
        fail_input(f"no file {path}")
    lines = path.read_text().splitlines()
    found = re.match(r"# worst (\d+) setup paths a group", lines[0]) if lines else None
    if not found:
        fail_input(f"{path} has no header")
    paths = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) < 3:
            fail_input(f"{path}:{line_number}: cannot read '{line}'")
        slack = number(fields[1], path)
        # An endpoint that two clocks reach has a path in each group: keep the worse
        if fields[0] not in paths or slack < paths[fields[0]][0]:
            paths[fields[0]] = (slack, fields[2:])
    return int(found.group(1)), paths


def length_class(length):
    for name, low, high in LENGTH_CLASSES:
        if low <= length < high:
            return name
    return LENGTH_CLASSES[-1][0]


def main_layer(net):
    """The layer that carries the given share of a net's length, or None."""
    if net["length"] <= 0:
        return None
    layer, length = max(net["lengths"].items(), key=lambda item: item[1])
    return layer if length >= LAYER_SHARE * net["length"] else None


def layer_index(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


# The slack figure that the pending row waives at each stage, e.g.
# "route stage at most 8 endpoints up to 15.5 ps"
STAGE_NAMES = {"route": "route", "eco": "ECO"}


def waived_slack(row, stage):
    """Endpoint count and difference in ps that a pending row waives at one stage."""
    found = re.search(rf"\b{STAGE_NAMES[stage]} stage at most (\d+) endpoints? up to (\d+(?:\.\d+)?) ps", row)
    if not found:
        fail_input(f"the pending row names no slack figure for the {STAGE_NAMES[stage]} stage"
                   f" ('{STAGE_NAMES[stage]} stage at most N endpoints up to X ps')")
    return int(found.group(1)), float(found.group(2))


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, type=Path, help="nets.txt of rc_fit.tcl on the extracted stage")
    parser.add_argument("--spef", required=True, type=Path, help="the extraction")
    parser.add_argument("--dump", required=True, type=Path, help="folder of caps.txt, endpoints.txt and paths.txt")
    parser.add_argument("--out", required=True, type=Path, help="folder for correlation.rpt")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", required=True, choices=sorted(STAGE_NAMES), help="stage whose slack figure a pending row waives")
    parser.add_argument("--endpoints", type=int, default=200, help="worst extracted endpoints to compare")
    parser.add_argument("--class-nets", type=int, default=20, help="a wire class with this many nets is judged on its own")
    parser.add_argument("--capacitance-limit", type=float, default=0.05, help="median ratio may be 1 +- this")
    parser.add_argument("--slack-limit", type=float, default=10.0, help="ps, for every compared endpoint")
    parser.add_argument("--min-matched", type=float, default=0.95, help="share of routed nets that must match")
    args = parser.parse_args()

    _, _, _, nets = read_nets(args.nets)
    spef = Spef(args.spef)
    caps_header, cap_rows = read_table(args.dump / "caps.txt", ["net", "estimated_ff", "timed_extracted_ff"])
    _, endpoint_rows = read_table(args.dump / "endpoints.txt", ["endpoint", "estimated_ps", "extracted_ps"])
    searched, paths = read_paths(args.dump / "paths.txt")
    print(f"correlation: estimate from {caps_header.get('estimate')} with the RC table {caps_header.get('rc')}")
    print(f"correlation: extraction {args.spef}")

    # Match the routed nets by name across the layout, the session and the extraction
    estimated = {row[0]: (number(row[1], "caps.txt"), number(row[2], "caps.txt")) for row in cap_rows}
    routed = [name for name, net in nets.items() if net["length"] > 0]
    matched = [name for name in routed if name in estimated and name in spef.capacitance]
    print(f"correlation: {len(matched)} of {len(routed)} routed nets matched by name in the session and the extraction")
    if not routed or len(matched) < args.min_matched * len(routed):
        fail_input(f"only {len(matched)} of {len(routed)} routed nets matched, {100 * args.min_matched:.0f}% needed")

    # See that the session timed each net on the extraction, since a net that read_spef
    # misses keeps its estimate and would compare as perfect
    extracted = {}
    missed = 0
    for name in matched:
        wire = spef.capacitance[name] - (nets[name]["pin_cap"] if spef.pin_cap_included else 0.0)
        timed = estimated[name][1]
        if abs(timed - spef.capacitance[name]) > 0.01 * spef.capacitance[name] + 1e-4:
            missed += 1
        if wire > 0:
            extracted[name] = wire
    print(f"correlation: {missed} matched nets were not timed on the extraction")
    if missed > 0.01 * len(matched):
        fail_input(f"{missed} of {len(matched)} nets were timed without the extraction")

    # Compare each net's wire capacitance, pins excluded on both sides
    classes = {}
    ratios = []
    for name, wire in extracted.items():
        net = nets[name]
        kind = "clock" if net["class"] == "clock" else length_class(net["length"])
        ratio = estimated[name][0] / wire
        classes.setdefault(kind, []).append(ratio)
        ratios.append(ratio)
    median_ratio = statistics.median(ratios)
    low, high = 1 - args.capacitance_limit, 1 + args.capacitance_limit
    lines = [f"Wire capacitance, estimated over extracted, pins excluded (limit: median ratio {low:.2f} to {high:.2f})", "",
             f"{'class':18} {'nets':>7} {'median':>7} {'p10':>7} {'p90':>7}"]
    for kind in ["clock"] + [name for name, _, _ in LENGTH_CLASSES]:
        values = classes.get(kind, [])
        if values:
            note = "" if low <= statistics.median(values) <= high else "  outside the band"
            lines.append(f"{kind:18} {len(values):7d} {statistics.median(values):7.3f} {percentile(values, 0.1):7.3f}"
                         f" {percentile(values, 0.9):7.3f}{note}")
        else:
            lines.append(f"{kind:18} {0:7d} {'-':>7} {'-':>7} {'-':>7}")
    lines.append(f"{'all':18} {len(ratios):7d} {median_ratio:7.3f} {percentile(ratios, 0.1):7.3f} {percentile(ratios, 0.9):7.3f}")
    lines.append("")

    # Break the same ratios down by the layer that carries most of each net, for the record only
    by_layer = {}
    for name, wire in extracted.items():
        net = nets[name]
        layer = main_layer(net)
        if layer:
            by_layer.setdefault((net["class"], layer), []).append(estimated[name][0] / wire)
    lines.append(f"By layer, for nets with {100 * LAYER_SHARE:.0f}% of their length or more on one layer (not judged)")
    lines.append("")
    lines.append(f"{'class':8} {'layer':6} {'nets':>7} {'median':>7} {'p10':>7} {'p90':>7}")
    for (kind, layer), values in sorted(by_layer.items(), key=lambda item: (item[0][0], layer_index(item[0][1]))):
        lines.append(f"{kind:8} {layer:6} {len(values):7d} {statistics.median(values):7.3f} {percentile(values, 0.1):7.3f}"
                     f" {percentile(values, 0.9):7.3f}")
    lines.append("")

    # Compare the slack of the worst extracted setup endpoints. They are taken from the path
    # search, because the timer's endpoint list also holds pins that end no timing check.
    if searched < args.endpoints:
        fail_input(f"paths.txt holds the worst {searched} paths a group, {args.endpoints} are compared")
    endpoint_slacks = {name: (number(estimate, "endpoints.txt"), number(extraction, "endpoints.txt"))
                       for name, estimate, extraction in endpoint_rows}
    worst = sorted((slack, name) for name, (slack, _) in paths.items() if math.isfinite(slack))[:args.endpoints]
    if len(worst) < args.endpoints:
        fail_input(f"only {len(worst)} constrained endpoints, {args.endpoints} needed")

    # Class each endpoint by the longest data net on its worst extracted path
    endpoint_classes = {}
    endpoint_layers = {}
    differences = []
    for extraction, name in worst:
        if name not in endpoint_slacks:
            fail_input(f"no slack of {name} in {args.dump / 'endpoints.txt'}")
        estimate, endpoint_extraction = endpoint_slacks[name]
        if not math.isfinite(estimate):
            fail_input(f"{name} has no estimated slack")
        if abs(endpoint_extraction - extraction) > 0.01:
            fail_input(f"the path to {name} has slack {extraction} ps, the endpoint {endpoint_extraction} ps")
        data = [nets[net]["length"] for net in paths[name][1] if net in nets and nets[net]["class"] == "signal"]
        if not data:
            fail_input(f"the path to {name} has no routed data net")
        difference = estimate - extraction
        differences.append((abs(difference), difference, name, extraction, estimate))
        endpoint_classes.setdefault(length_class(max(data)), []).append(difference)
        longest = max((net for net in paths[name][1] if net in nets and nets[net]["class"] == "signal"),
                      key=lambda net: nets[net]["length"])
        endpoint_layers.setdefault(main_layer(nets[longest]) or "mixed", []).append(difference)
    largest = max(differences)
    median_difference = statistics.median(item[1] for item in differences)
    median_magnitude = statistics.median(item[0] for item in differences)
    lines.append(f"Setup slack at ss of the {args.endpoints} worst extracted endpoints, estimated minus extracted"
                 f" (limit: {args.slack_limit:g} ps at every endpoint)")
    lines.append("An endpoint is classed by the longest data net on its worst extracted path.")
    lines.append("")
    lines.append(f"{'class':18} {'ends':>5} {'median':>8} {'|median|':>8} {'|max|':>8}")
    for kind in [name for name, _, _ in LENGTH_CLASSES]:
        values = endpoint_classes.get(kind, [])
        if values:
            lines.append(f"{kind:18} {len(values):5d} {statistics.median(values):+8.1f}"
                         f" {statistics.median(abs(value) for value in values):8.1f} {max(abs(value) for value in values):8.1f}")
        else:
            lines.append(f"{kind:18} {0:5d} {'-':>8} {'-':>8} {'-':>8}")
    lines.append(f"{'all':18} {len(differences):5d} {median_difference:+8.1f} {median_magnitude:8.1f} {largest[0]:8.1f}")
    lines.append(f"worst: {largest[2]}, extracted {largest[3]:.1f} ps, estimated {largest[4]:.1f} ps;"
                 f" extracted slack of the compared endpoints {worst[0][0]:.1f} to {worst[-1][0]:.1f} ps")
    lines.append("")
    lines.append("The same endpoints by the main layer of that longest net (not judged)")
    lines.append("")
    lines.append(f"{'layer':18} {'ends':>5} {'median':>8} {'|median|':>8} {'|max|':>8}")
    for layer, values in sorted(endpoint_layers.items(), key=lambda item: layer_index(item[0])):
        lines.append(f"{layer:18} {len(values):5d} {statistics.median(values):+8.1f}"
                     f" {statistics.median(abs(value) for value in values):8.1f} {max(abs(value) for value in values):8.1f}")
    lines.append("")

    # Judge both figures. A pending row waives a slack miss up to the count and size that it
    # names for this stage, the size as the report prints it, and never a capacitance miss.
    failures = []
    if not low <= median_ratio <= high:
        failures.append(f"median capacitance ratio {median_ratio:.3f} is outside {low:.2f} to {high:.2f}")
    for kind, values in sorted(classes.items()):
        if len(values) >= args.class_nets and not low <= statistics.median(values) <= high:
            failures.append(f"median capacitance ratio of {kind} nets {statistics.median(values):.3f} is outside {low:.2f} to {high:.2f}")
    over = sum(1 for item in differences if item[0] > args.slack_limit)
    slack_failure = None
    if over:
        slack_failure = (f"{over} of {args.endpoints} endpoints differ by more than {args.slack_limit:g} ps,"
                         f" up to {largest[0]:.1f} ps at {largest[2]}")
    rows = pending_rows(args.pending)
    row = rows.get("correlation")
    waived = waived_slack(row, args.stage) if row is not None else None
    if row is not None and not any(waived_slack(row, stage)[0] for stage in STAGE_NAMES):
        fail_input("the pending row waives no endpoint at either stage: remove it")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    status = 1 if failures else 0
    if slack_failure and waived and over <= waived[0] and round(largest[0], 1) <= waived[1]:
        lines.append(f"pending {slack_failure}, within the {waived[0]} endpoints up to {waived[1]:g} ps"
                     f" that signoff/pending waives at the {STAGE_NAMES[args.stage]} stage")
    elif slack_failure:
        lines.append(f"FAIL {slack_failure}")
        if waived:
            lines.append(f"signoff/pending waives {waived[0]} endpoints up to {waived[1]:g} ps at the"
                         f" {STAGE_NAMES[args.stage]} stage, fewer or smaller than this miss")
        status = 1
    elif waived and waived[0] > 0:
        lines.append(f"signoff/pending still waives {waived[0]} endpoints at the {STAGE_NAMES[args.stage]} stage,"
                     " which passes: set that figure to 0, or remove the row once both stages pass")
        status = 1
    if status:
        lines.append("correlation: failed")
    else:
        lines.append("correlation: pending" if slack_failure else "correlation: passed")
    report = "\n".join(lines)
    print(report)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "correlation.rpt").write_text(report + "\n")
    print(f"correlation: wrote {args.out / 'correlation.rpt'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
