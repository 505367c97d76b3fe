#!/usr/bin/env python3
"""Two extractions of one layout, net by net"""

import argparse
import sys
from pathlib import Path

import numpy

from correlation import LAYER_SHARE, LENGTH_CLASSES, length_class
from rc_fit import Spef, layer_range, nnls, read_nets


def fail_input(message):
    raise SystemExit(f"extraction_compare: {message}")


def median_ratio(numerator, denominator):
    chosen = denominator > 0
    if not chosen.any():
        return float("nan")
    return float(numpy.median(numerator[chosen] / denominator[chosen]))


def resistance_fit(nets, names, spef, layers, cuts):
    """Ohms per um of each signal layer and ohms per cut of each via layer, fitted to the nets' resistance."""
    matrix = numpy.array([[nets[name]["lengths"][layer] for layer in layers]
                          + [nets[name]["vias"][cut] for cut in cuts] for name in names], dtype=float)
    target = numpy.array([spef.resistance[name] * 1e3 for name in names])
    coefficients = nnls(matrix, target)
    predicted = matrix @ coefficients
    chosen = target > 0
    spread = float(numpy.median(numpy.abs(predicted[chosen] - target[chosen]) / target[chosen]))
    return dict(zip(layers + cuts, coefficients)), spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, type=Path, help="nets.txt of rc_fit.tcl on the routed stage")
    parser.add_argument("--reference", required=True, type=Path, help="SPEF of the extraction that sign-off times")
    parser.add_argument("--candidate", required=True, type=Path, help="SPEF of the extraction under test")
    parser.add_argument("--out", type=Path, help="report file; default the standard output")
    parser.add_argument("--limit", type=float, default=0.02, help="each class's median ratio may be 1 +- this")
    parser.add_argument("--min-matched", type=float, default=0.98, help="share of routed nets that both files must hold")
    parser.add_argument("--class-nets", type=int, default=20, help="a class with this many nets is judged")
    parser.add_argument("--layers", type=layer_range, default=layer_range("M2-M7"), help="signal layers")
    parser.add_argument("--min-fit-nets", type=int, default=100, help="signal nets of 1 um or more that the resistance fit needs")
    args = parser.parse_args()
    signal_layers = args.layers
    signal_cuts = [f"V{int(layer[1:]) - 1}" for layer in signal_layers]

    print(f"extraction_compare: reading {args.nets}", flush=True)
    header, layers, cuts, nets = read_nets(args.nets)
    missing = [name for name in signal_layers if name not in layers] + [name for name in signal_cuts if name not in cuts]
    if missing:
        fail_input(f"{args.nets} has no column for {' '.join(missing)}")
    print(f"extraction_compare: reading {args.reference}", flush=True)
    reference = Spef(args.reference)
    print(f"extraction_compare: reading {args.candidate}", flush=True)
    candidate = Spef(args.candidate)

    routed = [name for name, net in nets.items() if net["length"] > 0]
    names = [name for name in routed if reference.capacitance.get(name, 0) > 0 and name in candidate.capacitance]
    if not routed or len(names) < args.min_matched * len(routed):
        fail_input(f"only {len(names)} of {len(routed)} routed nets are in both extractions")

    def column(source, chosen):
        return numpy.array([source[name] for name in chosen])

    def ratios(chosen):
        total = median_ratio(column(candidate.capacitance, chosen), column(reference.capacitance, chosen))
        ground = median_ratio(column(candidate.capacitance, chosen) - column(candidate.coupling, chosen),
                              column(reference.capacitance, chosen) - column(reference.coupling, chosen))
        coupling = median_ratio(column(candidate.coupling, chosen), column(reference.coupling, chosen))
        share = (float(numpy.median(column(reference.coupling, chosen) / column(reference.capacitance, chosen))),
                 float(numpy.median(column(candidate.coupling, chosen) / numpy.maximum(column(candidate.capacitance, chosen), 1e-12))))
        resistance = median_ratio(column(candidate.resistance, chosen), column(reference.resistance, chosen))
        return total, ground, coupling, share, resistance

    lines = [f"candidate {args.candidate}", f"reference {args.reference}",
             f"stage {header.get('stage', '?')}, {len(names)} of {len(routed)} routed nets in both",
             "", "Median ratio candidate / reference",
             f"{'class':22s} {'nets':>6s} {'total':>7s} {'ground':>7s} {'coupl':>7s} {'cc_ref':>7s} {'cc_cand':>7s} {'res':>7s}  judged"]
    failures = []
    classes = [("clock", [name for name in names if nets[name]["class"] == "clock"])]
    signal = [name for name in names if nets[name]["class"] == "signal"]
    classes.append(("signal all", signal))
    for label, low, high in LENGTH_CLASSES:
        classes.append((label, [name for name in signal if length_class(nets[name]["length"]) == label]))
    for label, chosen in classes:
        if not chosen:
            lines.append(f"{label:22s} {0:6d}")
            continue
        total, ground, coupling, share, resistance = ratios(chosen)
        judged = len(chosen) >= args.class_nets
        verdict = "-"
        if judged:
            verdict = "pass" if abs(total - 1.0) <= args.limit else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{label} {total:.3f}")
        lines.append(f"{label:22s} {len(chosen):6d} {total:7.3f} {ground:7.3f} {coupling:7.3f} {share[0]:7.3f} {share[1]:7.3f} {resistance:7.3f}  {verdict}")

    lines += ["", f"Signal nets by layer (at least {LAYER_SHARE:.0%} of the length on it)",
              f"{'layer':22s} {'nets':>6s} {'total':>7s} {'ground':>7s} {'coupl':>7s} {'cc_ref':>7s} {'cc_cand':>7s} {'res':>7s}"]
    for layer in signal_layers:
        chosen = [name for name in signal if nets[name]["lengths"][layer] >= LAYER_SHARE * nets[name]["length"]]
        if not chosen:
            lines.append(f"{layer:22s} {0:6d}")
            continue
        total, ground, coupling, share, resistance = ratios(chosen)
        lines.append(f"{layer:22s} {len(chosen):6d} {total:7.3f} {ground:7.3f} {coupling:7.3f} {share[0]:7.3f} {share[1]:7.3f} {resistance:7.3f}")

    # Wire and via resistance, fitted to signal nets of at least 1 um
    fitted = [name for name in signal if nets[name]["length"] >= 1.0]
    if len(fitted) < args.min_fit_nets:
        fail_input(f"only {len(fitted)} signal nets of 1 um or more to fit resistance to")
    reference_fit, reference_spread = resistance_fit(nets, fitted, reference, signal_layers, signal_cuts)
    candidate_fit, candidate_spread = resistance_fit(nets, fitted, candidate, signal_layers, signal_cuts)
    lines += ["", f"Resistance fitted to {len(fitted)} signal nets (ohm/um for layers, ohm a cut for vias)",
              f"{'':6s} {'reference':>10s} {'candidate':>10s} {'ratio':>7s}"]
    for key in signal_layers + signal_cuts:
        ratio = candidate_fit[key] / reference_fit[key] if reference_fit[key] > 0 else float("nan")
        lines.append(f"{key:6s} {reference_fit[key]:10.3f} {candidate_fit[key]:10.3f} {ratio:7.3f}")
    lines.append(f"median fit residual: reference {reference_spread:.3f}, candidate {candidate_spread:.3f}")

    lines.append("")
    if failures:
        lines.append(f"result: FAIL, median off by more than {args.limit:.0%} in: {', '.join(failures)}")
    else:
        lines.append(f"result: pass, every judged class within {args.limit:.0%}")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
