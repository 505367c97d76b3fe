#!/usr/bin/env python3
"""Estimated against extracted slack of the worst paths, split by stage"""

import argparse
import re
import statistics
from pathlib import Path

from correlation import length_class, main_layer, number, read_table
from rc_fit import read_nets

END_COLUMNS = ["endpoint", "startpoint", "estimated_endpoint_ps", "estimated_ps", "extracted_ps",
               "estimated_required_ps", "extracted_required_ps", "estimated_capture_ps", "extracted_capture_ps",
               "estimated_crpr_ps", "extracted_crpr_ps", "estimated_setup_ps", "extracted_setup_ps"]
POINT_COLUMNS = ["endpoint", "section", "pin", "instance", "edge", "net", "estimated_ps", "extracted_ps",
                 "estimated_slew_ps", "extracted_slew_ps", "estimated_load_ff", "extracted_load_ff",
                 "estimated_wire_ff", "extracted_wire_ff", "estimated_ceff_ff", "extracted_ceff_ff",
                 "estimated_slope", "extracted_slope"]
TERMS = ["launch", "capture", "wire", "cell", "cell_slew", "cell_load", "other_path", "total"]

# The four stage terms must add up to the same-path difference within this, in ps
SUM_TOLERANCE = 0.05


def fail_input(message):
    raise SystemExit(f"correlation_paths: {message}")


def value(text, path):
    result = number(text, path)
    if result != result or abs(result) == float("inf"):
        fail_input(f"{path}: '{text}' is not a finite number")
    return result


def read_points(path):
    """Rows of path_points.txt, as a list of points in path order for each endpoint."""
    _, rows = read_table(path, POINT_COLUMNS)
    points = {}
    for row in rows:
        point = dict(zip(POINT_COLUMNS, row))
        if point["section"] not in ("clock", "data") or point["edge"] not in ("^", "v"):
            fail_input(f"{path}: cannot read the point {point['pin']} of {point['endpoint']}")
        for column in POINT_COLUMNS[6:14]:
            point[column] = value(point[column], path)
        for column in POINT_COLUMNS[14:]:
            point[column] = None if point[column] == "-" else value(point[column], path)
        points.setdefault(point["endpoint"], []).append(point)
    return points


def read_segments(path, wanted, dbu):
    """Global route length by layer, in um, of the wanted nets."""
    path = Path(path)
    if not path.is_file():
        fail_input(f"no file {path}")
    lengths = {}
    net = None
    with path.open() as handle:
        for number_, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields == ["("]:
                continue
            if fields == [")"]:
                net = None
            elif len(fields) == 1:
                net = fields[0]
            elif len(fields) == 6 and net is not None:
                if net in wanted and fields[2] == fields[5]:
                    try:
                        x1, y1, x2, y2 = (int(fields[index]) for index in (0, 1, 3, 4))
                    except ValueError:
                        fail_input(f"{path}:{number_}: cannot read '{line.strip()}'")
                    layers = lengths.setdefault(net, {})
                    layers[fields[2]] = layers.get(fields[2], 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / dbu
            else:
                fail_input(f"{path}:{number_}: cannot read '{line.strip()}'")
    return lengths


def split_path(end, points):
    """Stage terms of one path, with the part each net carries, all as estimated minus extracted slack."""
    name = end["endpoint"]
    if not points or points[-1]["pin"] != name:
        fail_input(f"the points of {name} do not end at it")
    terms = dict.fromkeys(TERMS, 0.0)
    nets = {}

    def carry(net, amount):
        nets[net] = nets.get(net, 0.0) + amount

    # A later estimated launch leaves less slack
    terms["launch"] = -(points[0]["estimated_ps"] - points[0]["extracted_ps"])
    for before, point in zip(points, points[1:]):
        change = -((point["estimated_ps"] - before["estimated_ps"]) - (point["extracted_ps"] - before["extracted_ps"]))
        if point["instance"] != "-" and point["instance"] == before["instance"]:
            terms["cell"] += change
            slopes = [slope for slope in (point["estimated_slope"], point["extracted_slope"]) if slope is not None]
            if len(slopes) == 2:
                # Price the change of input slew on the local slope of the delay table, and
                # give the rest of the arc's change to its load
                slew = -statistics.mean(slopes) * (before["estimated_slew_ps"] - before["extracted_slew_ps"])
                terms["cell_slew"] += slew
                terms["cell_load"] += change - slew
                carry(before["net"], slew)
                carry(point["net"], change - slew)
            else:
                terms["cell_load"] += change
                carry(point["net"], change)
        else:
            terms["wire"] += change
            carry(point["net"], change)
    terms["capture"] = end["estimated_required_ps"] - end["extracted_required_ps"]
    same_path = end["estimated_ps"] - end["extracted_ps"]
    stages = terms["launch"] + terms["capture"] + terms["wire"] + terms["cell"]
    if abs(stages - same_path) > SUM_TOLERANCE:
        fail_input(f"the stages of {name} add up to {stages:+.2f} ps, the path differs by {same_path:+.2f} ps")
    terms["other_path"] = end["estimated_endpoint_ps"] - end["estimated_ps"]
    terms["total"] = end["estimated_endpoint_ps"] - end["extracted_ps"]
    terms["capture_clock"] = end["estimated_capture_ps"] - end["extracted_capture_ps"]
    terms["crpr"] = end["estimated_crpr_ps"] - end["extracted_crpr_ps"]
    terms["setup"] = -(end["estimated_setup_ps"] - end["extracted_setup_ps"])
    return terms, nets


def net_facts(points):
    """Estimated and extracted wire capacitance of each net on the paths."""
    facts = {}
    for rows in points.values():
        for point in rows:
            facts[point["net"]] = (point["estimated_wire_ff"], point["extracted_wire_ff"])
    return facts


def describe(net, facts, drawn, routed):
    estimated, extracted = facts[net]
    text = f"{net} {estimated:.2f}/{extracted:.2f} fF"
    if net in drawn:
        layer = main_layer(drawn[net]) or "mixed"
        kind = "clock" if drawn[net]["class"] == "clock" else length_class(drawn[net]["length"])
        text += f", drawn {drawn[net]['length']:.1f} um {layer} ({kind})"
    if net in routed:
        length = sum(routed[net].values())
        layer = max(routed[net], key=routed[net].get)
        text += f", global {length:.1f} um most on {layer}"
    return text


def summary_lines(title, splits):
    lines = [title, "", f"{'term':12} {'median':>8} {'sum':>9}"]
    for term in TERMS:
        values = [terms[term] for terms, _ in splits]
        lines.append(f"{term:12} {statistics.median(values):+8.1f} {sum(values):+9.1f}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, type=Path, help="folder of path_ends.txt, path_points.txt and route_segments.txt")
    parser.add_argument("--nets", required=True, type=Path, help="nets.txt of rc_fit.tcl on the extracted stage")
    parser.add_argument("--out", required=True, type=Path, help="folder for correlation_paths.rpt")
    parser.add_argument("--endpoints", type=int, default=200, help="worst extracted endpoints to split")
    parser.add_argument("--slack-limit", type=float, default=10.0, help="ps, as correlation.py judges")
    parser.add_argument("--top", type=int, default=10, help="endpoints listed with their nets, at least every one past the limit")
    parser.add_argument("--net-count", type=int, default=3, help="nets named for each endpoint")
    args = parser.parse_args()

    header, end_rows = read_table(args.dump / "path_ends.txt", END_COLUMNS)
    points = read_points(args.dump / "path_points.txt")
    if "dbu" not in header:
        fail_input(f"{args.dump / 'path_ends.txt'} gives no database units")
    dbu = value(header["dbu"], "path_ends.txt")
    _, _, _, drawn = read_nets(args.nets)
    print(f"correlation_paths: estimate from {header.get('estimate')}, extraction {header.get('extraction')}")

    # Split each path into its stages
    ends = []
    for row in end_rows:
        end = dict(zip(END_COLUMNS, row))
        for column in END_COLUMNS[2:]:
            end[column] = value(end[column], "path_ends.txt")
        if end["endpoint"] not in points:
            fail_input(f"path_points.txt has no points of {end['endpoint']}")
        ends.append(end)
    ends.sort(key=lambda end: end["extracted_ps"])
    if len(ends) < args.endpoints:
        fail_input(f"path_ends.txt holds {len(ends)} paths, {args.endpoints} are split")
    ends = ends[:args.endpoints]
    splits = [split_path(end, points[end["endpoint"]]) for end in ends]
    print(f"correlation_paths: split {len(splits)} paths, the stages add up to each path's difference")

    facts = net_facts(points)
    wanted = {net for _, nets in splits for net in nets}
    routed = read_segments(args.dump / "route_segments.txt", wanted, dbu)
    print(f"correlation_paths: {len(routed)} of {len(wanted)} path nets have global route segments")

    # Sum and median of every term over all paths and over those past the limit
    lines = [f"Setup slack at ss of the {len(ends)} worst extracted endpoints, estimated minus extracted, by stage",
             "A positive term makes the estimate optimistic. Every path is timed through the same pins and",
             "edges on both parasitics; other_path is the estimate's worse path to the same endpoint.", ""]
    lines += summary_lines(f"All {len(splits)} endpoints", splits)
    optimistic = [item for item in splits if item[0]["total"] > args.slack_limit]
    pessimistic = [item for item in splits if item[0]["total"] < -args.slack_limit]
    for title, group in ((f"{len(optimistic)} endpoints over +{args.slack_limit:g} ps (estimate optimistic)", optimistic),
                         (f"{len(pessimistic)} endpoints under -{args.slack_limit:g} ps (estimate pessimistic)", pessimistic)):
        if group:
            lines += summary_lines(title, group)
        else:
            lines += [title, ""]

    # List the largest differences with the nets that carry them
    ranked = sorted(zip(ends, splits), key=lambda item: -abs(item[1][0]["total"]))
    listed = max(args.top, len(optimistic) + len(pessimistic))
    lines.append(f"The {listed} largest differences, with the nets that carry most of each"
                 " (wire estimated/extracted, drawn length and main layer, global route)")
    lines.append("")
    for end, (terms, nets) in ranked[:listed]:
        lines.append(f"{end['endpoint']} {terms['total']:+.1f} ps: launch {terms['launch']:+.1f} capture {terms['capture']:+.1f}"
                     f" wire {terms['wire']:+.1f} cell {terms['cell']:+.1f} (slew {terms['cell_slew']:+.1f}"
                     f" load {terms['cell_load']:+.1f}) other path {terms['other_path']:+.1f}")
        for net, amount in sorted(nets.items(), key=lambda item: -abs(item[1]))[:args.net_count]:
            lines.append(f"    {amount:+6.1f} ps  {describe(net, facts, drawn, routed)}")
    lines.append("")

    # Rank the nets by what they carry over all paths past the limit
    carried = {}
    for terms, nets in optimistic + pessimistic:
        for net, amount in nets.items():
            carried[net] = carried.get(net, 0.0) + amount
    lines.append("Nets carrying most over the endpoints past the limit (sum over their paths)")
    lines.append("")
    for net, amount in sorted(carried.items(), key=lambda item: -abs(item[1]))[:2 * args.top]:
        lines.append(f"{amount:+7.1f} ps  {describe(net, facts, drawn, routed)}")
    lines.append("")

    # Give every endpoint's split
    lines.append(f"{'endpoint':58} {'extr':>6} {'total':>6} {'launch':>6} {'capt':>6} {'wire':>6} {'cell':>6}"
                 f" {'slew':>6} {'load':>6} {'other':>6} {'clock':>6} {'crpr':>6} {'setup':>6}")
    for end, (terms, _) in zip(ends, splits):
        lines.append(f"{end['endpoint']:58} {end['extracted_ps']:6.1f}" + "".join(
            f" {terms[term]:+6.1f}" for term in ("total", "launch", "capture", "wire", "cell", "cell_slew",
                                                 "cell_load", "other_path", "capture_clock", "crpr", "setup")))
    report = "\n".join(lines)
    print(report)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "correlation_paths.rpt").write_text(report + "\n")
    print(f"correlation_paths: wrote {args.out / 'correlation_paths.rpt'}")


if __name__ == "__main__":
    main()
