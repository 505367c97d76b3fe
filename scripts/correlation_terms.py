#!/usr/bin/env python3
"""Terms of the estimate's capacitance error"""

import argparse
import math
import sys
from pathlib import Path

import numpy

from rc_fit import Spef, nnls, read_nets, read_rc_table

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

CLASSES = [("signal <2 um", 0.0, 2.0), ("signal 2-5 um", 2.0, 5.0), ("signal 5-10 um", 5.0, 10.0),
           ("signal <10 um", 0.0, 10.0), ("signal 10-50 um", 10.0, 50.0),
           ("signal 50-200 um", 50.0, 200.0), ("signal >200 um", 200.0, math.inf),
           ("signal, all", 0.0, math.inf)]
SMALLEST_CLASS = 20


def fail_input(message):
    raise SystemExit(f"correlation_terms: {message}")


def read_routes(path):
    """Global route length by layer and via count by cut layer of every net in a segment file."""
    path = Path(path)
    if not path.is_file():
        fail_input(f"no global route file {path}")
    routes = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields == ["("]:
                continue
            if fields == [")"]:
                current = None
                continue
            if len(fields) == 1:
                current = {"lengths": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0)}
                routes[fields[0].replace("\\", "")] = current
                continue
            if len(fields) != 6 or current is None or fields[2] not in LAYERS or fields[5] not in LAYERS:
                fail_input(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                x1, y1, x2, y2 = (int(fields[index]) for index in (0, 1, 3, 4))
            except ValueError:
                fail_input(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[2] == fields[5]:
                current["lengths"][fields[2]] += (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
            else:
                low, high = sorted((LAYERS.index(fields[2]), LAYERS.index(fields[5])))
                for cut in CUTS[low:high]:
                    current["vias"][cut] += 1
    if not routes:
        fail_input(f"{path} holds no routes")
    return routes


def per_um_prices(lengths, pins, values, layers):
    """Per-layer price and a price per pin that fit the values best, in fF per um and fF."""
    matrix = numpy.hstack([lengths, pins[:, None]])
    weights = 1.0 / numpy.sqrt(numpy.maximum(values, 1e-3))
    solution = nnls(matrix * weights[:, None], values * weights)
    return dict(zip(layers, solution[:-1])), solution[-1]


def report_terms(names, drawn, routed, estimate, extraction, table):
    """Mean of each term of (estimate - extraction) / extraction, by class of drawn length."""
    lines = ["class                 nets  median  mean  | route layers  estimator  pin access  rest"]
    cap = numpy.array([table[layer] for layer in LAYERS])
    drawn_length = drawn[:, :len(LAYERS)]
    drawn_v1 = drawn[:, len(LAYERS)]
    route_length = routed[:, :len(LAYERS)]
    priced_drawn = drawn_length @ cap
    priced_route = route_length @ cap

    # The table prices the drawn wire; what is left, per pin-access via, is fitted alone
    weights = 1.0 / numpy.sqrt(numpy.maximum(extraction, 1e-3))
    left = extraction - priced_drawn
    per_v1 = nnls((drawn_v1 * weights)[:, None], left * weights)[0]
    length = drawn_length.sum(axis=1)
    rows = {}
    for name, low, high in CLASSES:
        chosen = (length >= low) & (length < high)
        if chosen.sum() < SMALLEST_CLASS:
            continue
        base = extraction[chosen]
        layers_term = (priced_route[chosen] - priced_drawn[chosen]) / base
        estimator_term = (estimate[chosen] - priced_route[chosen]) / base
        pin_term = -per_v1 * drawn_v1[chosen] / base
        rest_term = -(left[chosen] - per_v1 * drawn_v1[chosen]) / base
        total = (estimate[chosen] - base) / base
        rows[name] = (layers_term.mean(), estimator_term.mean(), pin_term.mean(), rest_term.mean())
        lines.append(f"{name:20s} {chosen.sum():6d}  {numpy.median(estimate[chosen] / base):.3f}  {total.mean():+.3f} |"
                     f"   {layers_term.mean():+.3f}       {estimator_term.mean():+.3f}     {pin_term.mean():+.3f}    {rest_term.mean():+.3f}")
    lines.append(f"pin access: {per_v1:.4f} fF a drawn V1 beyond the table's price of the drawn wire")
    return lines, rows, per_v1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="drawn wire of every net, as rc_fit.tcl writes it")
    parser.add_argument("--routes", required=True, help="global route segments of the estimate's stage")
    parser.add_argument("--estimate", required=True, help="SPEF of the estimate on the global routes")
    parser.add_argument("--extraction", required=True, help="SPEF of the extraction of the drawn wire")
    parser.add_argument("--reference", action="append", default=[], metavar="NAME=SPEF",
                        help="another extraction of the same layout to set beside the first")
    parser.add_argument("--rc", required=True, help="the RC table that the flow reads")
    parser.add_argument("--out", help="file for the report; default the standard output")
    args = parser.parse_args()

    header, layers, cuts, nets = read_nets(args.nets)
    if layers != LAYERS or cuts != CUTS:
        fail_input(f"{args.nets} has layers {layers} and cuts {cuts}, not {LAYERS} and {CUTS}")
    table = {layer: values[1] for layer, values in read_rc_table(args.rc)[0].items()}
    print(f"correlation_terms: reading {args.routes}", flush=True)
    routes = read_routes(args.routes)
    print(f"correlation_terms: reading {args.estimate} and {args.extraction}", flush=True)
    estimated = Spef(args.estimate).capacitance
    extracted = Spef(args.extraction).capacitance
    references = {}
    for entry in args.reference:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail_input(f"--reference wants NAME=SPEF, not '{entry}'")
        references[name] = Spef(path).capacitance

    # Signal nets that every source holds
    names = sorted(name for name, net in nets.items() if net["class"] == "signal" and name in routes
                   and name in estimated and extracted.get(name, 0) > 0)
    signal_count = sum(1 for net in nets.values() if net["class"] == "signal")
    if len(names) < 0.9 * signal_count:
        fail_input(f"only {len(names)} of {signal_count} signal nets have a route, an estimate and an extraction")
    drawn = numpy.array([[nets[name]["lengths"][layer] for layer in LAYERS] + [nets[name]["vias"]["V1"]]
                         for name in names])
    routed = numpy.array([[routes[name]["lengths"][layer] for layer in LAYERS] for name in names])
    pins = numpy.array([nets[name]["pins"] for name in names], dtype=float)
    estimate = numpy.array([estimated[name] for name in names])
    unpriced = [layer for index, layer in enumerate(LAYERS) if layer not in table
                and (drawn[:, index].any() or routed[:, index].any())]
    if unpriced:
        fail_input(f"{args.rc} prices no {unpriced}, which carry wire")
    table = {layer: table.get(layer, 0.0) for layer in LAYERS}
    extraction = numpy.array([extracted[name] for name in names])

    out = [f"# estimate {args.estimate} extraction {args.extraction} rc {args.rc}",
           f"{len(names)} signal nets; terms are means of their share of the extracted capacitance", ""]
    lines, _, _ = report_terms(names, drawn, routed, estimate, extraction, table)
    out += lines

    # Price per um by layer of the estimate on the routes and of the extraction on the drawn wire
    route_price, route_pin = per_um_prices(routed[:, 1:7], pins, estimate, SIGNAL_LAYERS)
    drawn_price, drawn_pin = per_um_prices(drawn[:, 1:7], pins, extraction, SIGNAL_LAYERS)
    out += ["", "layer  estimate/um route  extraction/um drawn  ratio  route/drawn length  table"]
    for index, layer in enumerate(SIGNAL_LAYERS, 1):
        ratio = route_price[layer] / drawn_price[layer] if drawn_price[layer] > 0 else float("nan")
        length_ratio = routed[:, index].sum() / max(drawn[:, index].sum(), 1e-9)
        out.append(f"{layer:5s}  {route_price[layer]:.4f}             {drawn_price[layer]:.4f}               "
                   f"{ratio:.3f}  {length_ratio:.3f}               {table[layer]:.4f}")
    out.append(f"pin   {route_pin:.4f} fF a pin (estimate)   {drawn_pin:.4f} fF a pin (extraction)")
    out.append(f"route length over drawn length, median of nets: {numpy.median(routed.sum(axis=1) / numpy.maximum(drawn[:, :9].sum(axis=1), 1e-9)):.3f}")

    # Other extractions of the same layout
    for name, values in references.items():
        common = [index for index, net in enumerate(names) if values.get(net, 0) > 0]
        if len(common) < 0.9 * len(names):
            fail_input(f"reference {name} holds only {len(common)} of {len(names)} nets")
        ratio = numpy.array([values[names[index]] for index in common]) / extraction[common]
        over = estimate[common] / numpy.array([values[names[index]] for index in common])
        out += ["", f"reference {name}: median {name} over extraction {numpy.median(ratio):.3f}, "
                    f"estimate over {name} {numpy.median(over):.3f}"]
        length = drawn[common, :9].sum(axis=1)
        for label, low, high in CLASSES:
            chosen = (length >= low) & (length < high)
            if chosen.sum() >= SMALLEST_CLASS:
                out.append(f"  {label:20s} {chosen.sum():6d}  {numpy.median(ratio[chosen]):.3f}  {numpy.median(over[chosen]):.3f}")

    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
