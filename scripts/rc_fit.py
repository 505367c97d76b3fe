#!/usr/bin/env python3
"""Per-layer RC fit to extraction"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy

SPEF_SCALE = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6, "F": 1e12}
OHM_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail_input(message):
    raise SystemExit(f"rc: {message}")


def plain(name):
    return name.replace("\\", "")


class Spef:
    """Total capacitance (fF) and resistance (kOhm) of every net in a SPEF file."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            fail_input(f"no SPEF file {self.path}")
        self.capacitance = {}
        self.coupling = {}
        self.resistance = {}
        self.header_capacitance = {}
        self.pin_cap_included = False
        self.read()

    def read(self):
        names = {}
        cap_unit = res_unit = None
        net = None
        section = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                keyword = fields[0]
                if net is None:
                    if keyword == "*C_UNIT" and len(fields) == 3 and fields[2].upper() in SPEF_SCALE:
                        cap_unit = float(fields[1]) * SPEF_SCALE[fields[2].upper()] * 1e3
                    elif keyword == "*R_UNIT" and len(fields) == 3 and fields[2].upper() in OHM_SCALE:
                        res_unit = float(fields[1]) * OHM_SCALE[fields[2].upper()] / 1e3
                    elif keyword in ("*C_UNIT", "*R_UNIT"):
                        fail_input(f"{self.path}:{number}: cannot read the unit '{line.strip()}'")
                    elif keyword == "*DESIGN_FLOW":
                        self.pin_cap_included = '"PIN_CAP NONE"' not in line
                    elif keyword == "*NAME_MAP":
                        section = "names"
                    elif keyword == "*D_NET":
                        if cap_unit is None or res_unit is None:
                            fail_input(f"{self.path}:{number}: a net comes before *C_UNIT and *R_UNIT")
                        net = plain(names.get(fields[1], fields[1]))
                        if net in self.capacitance:
                            fail_input(f"{self.path}:{number}: net {net} appears twice")
                        self.header_capacitance[net] = float(fields[2]) * cap_unit
                        self.capacitance[net] = 0.0
                        self.coupling[net] = 0.0
                        self.resistance[net] = 0.0
                        section = None
                    elif section == "names" and keyword.startswith("*") and len(fields) == 2:
                        names[keyword] = fields[1]
                    elif keyword.startswith("*"):
                        section = "ports" if keyword in ("*PORTS", "*PHYSICAL_PORTS") else None
                    elif section != "ports" or len(fields) < 2:
                        fail_input(f"{self.path}:{number}: cannot read '{line.strip()}'")
                    continue
                if keyword == "*END":
                    net = None
                    continue
                if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = keyword
                    continue
                if keyword.startswith("*") and section == "*CONN":
                    continue
                try:
                    # Ground capacitance has one node, coupling two: both count for the net
                    if section == "*CAP" and len(fields) in (3, 4):
                        self.capacitance[net] += float(fields[-1]) * cap_unit
                        if len(fields) == 4:
                            self.coupling[net] += float(fields[-1]) * cap_unit
                    elif section == "*RES" and len(fields) == 4:
                        self.resistance[net] += float(fields[-1]) * res_unit
                    elif section != "*INDUC":
                        raise ValueError
                except ValueError:
                    fail_input(f"{self.path}:{number}: cannot read '{line.strip()}'")
        if net is not None:
            fail_input(f"{self.path}: net {net} has no *END")
        if not self.capacitance:
            fail_input(f"{self.path} holds no nets")
        disagree = [name for name, value in self.capacitance.items()
                    if abs(value - self.header_capacitance[name]) > 0.01 * value + 1e-4]
        if disagree:
            fail_input(f"{self.path}: {len(disagree)} nets' totals differ from the sum of their capacitances, "
                       f"first {disagree[0]}")


def read_nets(path):
    """Routed length by layer and via count by cut layer of every net that rc_fit.tcl wrote."""
    path = Path(path)
    if not path.is_file():
        fail_input(f"no net file {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# stage ") or not lines[1].startswith("net class pins pin_cap_ff "):
        fail_input(f"{path} has no header")
    header = dict(zip(lines[0].split()[1::2], lines[0].split()[2::2]))
    columns = lines[1].split()
    layers = [name[2:] for name in columns if name.startswith("L_")]
    cuts = [name[2:] for name in columns if name.startswith("N_")]
    if not layers or len(columns) != 4 + len(layers) + len(cuts):
        fail_input(f"{path}: unexpected columns {columns}")
    nets = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split()
        if len(fields) != len(columns) or fields[1] not in ("signal", "clock"):
            fail_input(f"{path}:{number}: cannot read '{line}'")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail_input(f"{path}:{number}: cannot read '{line}'")
        lengths = dict(zip(layers, values[2:2 + len(layers)]))
        nets[fields[0]] = {
            "class": fields[1],
            "pins": int(values[0]),
            "pin_cap": values[1],
            "lengths": lengths,
            "vias": dict(zip(cuts, values[2 + len(layers):])),
            "length": sum(lengths.values()),
        }
    if not nets:
        fail_input(f"{path} lists no nets")
    return header, layers, cuts, nets


def read_rules(path):
    """Names of the nets that rc_fit.tcl found under a non-default rule."""
    if path is None or not path.is_file():
        fail_input(f"no rules file {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# stage ") or lines[1].split() != ["net", "rule"]:
        fail_input(f"{path} has no header")
    names = set()
    for number, line in enumerate(lines[2:], 3):
        fields = line.split()
        if len(fields) != 2:
            fail_input(f"{path}:{number}: cannot read '{line}'")
        names.add(plain(fields[0]))
    return names


def read_rc_table(path):
    path = Path(path)
    if not path.is_file():
        fail_input(f"no RC table {path}")
    text = path.read_text()
    layers = {match.group(1): (float(match.group(2)), float(match.group(3))) for match in
              re.finditer(r"^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)\s*$", text, re.M)}
    vias = {match.group(1): float(match.group(2)) for match in
            re.finditer(r"^set_layer_rc -via (V\d+) -resistance (\S+)\s*$", text, re.M)}
    if not layers or not vias:
        fail_input(f"{path} has no set_layer_rc lines for layers and vias")
    return layers, vias


def nnls(matrix, target, iterations=500):
    """Least squares with every coefficient non-negative (Lawson and Hanson)."""
    rows, columns = matrix.shape
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 10 * numpy.finfo(float).eps * numpy.linalg.norm(matrix, 1) * max(rows, columns)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max(initial=-1.0) <= tolerance:
            return solution
        candidate = numpy.where(~passive, gradient, -numpy.inf).argmax()
        passive[candidate] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                break
            # Step back to the boundary and drop the coefficients that reached zero
            shrinking = passive & (trial <= 0)
            step = numpy.min(solution[shrinking] / (solution[shrinking] - trial[shrinking]))
            solution = solution + step * (trial - solution)
            passive &= solution > tolerance
            solution[~passive] = 0.0
        solution = trial
        gradient = matrix.T @ (target - matrix @ solution)
    raise SystemExit("rc: the non-negative fit did not converge")


def fit(nets, layers, values, rounds=40, pin_term=False):
    """Per-layer coefficients that bring the median of extracted over fitted value to one.

    With pin_term, a value per pin of the net is fitted beside them and returned under "pin"."""
    names = list(values)
    matrix = numpy.array([[nets[name]["lengths"][layer] for layer in layers]
                          + ([nets[name]["pins"]] if pin_term else []) for name in names], dtype=float)
    target = numpy.array([values[name] for name in names])

    # Reweighted least squares for the sum of |fitted - extracted| / fitted. Relative to the
    # extracted value instead, the fit would favour nets of low capacitance per um and settle
    # a few percent under the median.
    predicted = target.copy()
    for _ in range(rounds):
        weights = 1.0 / numpy.sqrt(numpy.maximum(numpy.abs(predicted - target), 1e-3 * target) * numpy.maximum(predicted, 1e-3 * target))
        coefficients = nnls(matrix * weights[:, None], target * weights)
        predicted = matrix @ coefficients
    residual = (predicted - target) / target
    total = numpy.sum((target - target.mean()) ** 2)
    r_squared = 1.0 - numpy.sum((target - predicted) ** 2) / total if total > 0 else float("nan")
    return dict(zip(layers + (["pin"] if pin_term else []), coefficients)), dict(zip(names, residual)), r_squared


def layer_quality(nets, layers, residuals, share):
    """Nets on each layer, and the median residual of the nets that run mostly on it."""
    quality = {}
    for layer in layers:
        used = [name for name in residuals if nets[name]["lengths"][layer] > 0]
        mostly = [name for name in used if nets[name]["lengths"][layer] >= share * nets[name]["length"]]
        values = numpy.array([residuals[name] for name in mostly])
        quality[layer] = {
            "used": len(used),
            "mostly": len(mostly),
            "median": float(numpy.median(values)) if len(values) else float("nan"),
            "spread": float(numpy.median(numpy.abs(values))) if len(values) else float("nan"),
        }
    return quality


def layer_range(text):
    found = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not found:
        raise argparse.ArgumentTypeError(f"expected a range such as M2-M7, not {text}")
    return [f"M{index}" for index in range(int(found.group(1)), int(found.group(2)) + 1)]


def commit_of(folder):
    result = subprocess.run(["git", "-C", str(folder), "describe", "--always", "--dirty", "--abbrev=7"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail_input("cannot name the commit of the layout: give --commit")
    return result.stdout.strip()


def mean(pairs):
    return tuple(sum(pair[item] for pair in pairs) / len(pairs) for item in range(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, type=Path, help="nets.txt written by rc_fit.tcl")
    parser.add_argument("--spef", required=True, type=Path, help="extraction of the same stage")
    parser.add_argument("--estimate", type=Path, help="estimate.txt of rc_fit.tcl on the globally routed stage;"
                        " capacitance is then fitted on the lengths that the estimate sees")
    parser.add_argument("--rc", required=True, type=Path, help="the flow's RC table")
    parser.add_argument("--out", type=Path, help="table to write; nothing is written when the fit fails")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--commit", help="commit the layout was built from; default the checkout's")
    parser.add_argument("--layers", type=layer_range, default=layer_range("M2-M7"), help="layers to fit")
    parser.add_argument("--net-class", choices=("signal", "clock", "trunk"), default="signal",
                        help="nets to fit: clock for the clock nets drawn without a non-default rule, trunk for"
                             " those drawn under one")
    parser.add_argument("--rules", type=Path, help="rules.txt of rc_fit.tcl, which clock and trunk need")
    parser.add_argument("--fixed", type=Path, help="table whose values price the wire on layers outside --layers,"
                        " which are then not fitted")
    parser.add_argument("--min-nets", type=int, default=50, help="nets that must run mostly on each fitted layer")
    parser.add_argument("--min-length", type=float, default=1.0, help="shortest net in the fit, um")
    parser.add_argument("--share", type=float, default=0.6, help="share of a net's length that makes it a layer's own")
    parser.add_argument("--max-capacitance-residual", type=float, default=0.05)
    parser.add_argument("--max-resistance-residual", type=float, default=0.10)
    parser.add_argument("--min-r-squared", type=float, default=0.9)
    parser.add_argument("--pin-term", action="store_true",
                        help="fit a capacitance per pin beside the layers' and leave it out of the table,"
                             " for an estimate that adds its own pin access")
    args = parser.parse_args()

    header, metals, cuts, nets = read_nets(args.nets)
    print(f"rc: {len(nets)} routed nets of stage {header.get('stage')} in {args.nets}")
    spef = Spef(args.spef)
    print(f"rc: {len(spef.capacitance)} nets in {args.spef}, pin capacitance {'included' if spef.pin_cap_included else 'not included'}")
    table, via_resistance = read_rc_table(args.rc)

    # Capacitance goes by the lengths and layers that the estimate prices, where they are given.
    # Resistance stays on the detailed routes, since the extraction's resistance per layer and via
    # is exact and the global routes' layers would only blur it.
    cap_nets = nets
    if args.estimate:
        estimate_header, estimate_metals, _, cap_nets = read_nets(args.estimate)
        if estimate_header.get("view") != "estimate":
            fail_input(f"{args.estimate} is not an estimate view of rc_fit.tcl")
        if estimate_metals != metals:
            fail_input(f"{args.estimate} has the layers {estimate_metals}, {args.nets} has {metals}")
        print(f"rc: {len(cap_nets)} nets estimated on the global routes of stage {estimate_header.get('stage')}")

    # Match the routed nets of the class to the extraction by name
    kind = args.net_class
    ruled = set()
    if kind != "signal":
        ruled = read_rules(args.rules)
        print(f"rc: {len(ruled)} nets under a non-default rule in {args.rules}")
    wanted = {"signal": lambda name, net: net["class"] == "signal",
              "clock": lambda name, net: net["class"] == "clock" and name not in ruled,
              "trunk": lambda name, net: net["class"] == "clock" and name in ruled}[kind]
    routed = [name for name, net in nets.items() if wanted(name, net) and net["length"] > 0]
    matched = [name for name in routed if name in spef.capacitance]
    print(f"rc: {len(matched)} of {len(routed)} routed {kind} nets matched by name")
    if not routed or len(matched) < 0.95 * len(routed):
        fail_input(f"only {len(matched)} of {len(routed)} routed {kind} nets are in the extraction")

    # Take the pins' own load off where the file counts it, and the vias' resistance,
    # which the estimate adds from the table itself
    missing_vias = sorted({cut for name in matched for cut, count in nets[name]["vias"].items()
                           if count and cut not in via_resistance})
    if missing_vias:
        fail_input(f"{args.rc} has no resistance for vias {missing_vias}")
    capacitance = {}
    resistance = {}
    unestimated = 0
    for name in matched:
        net = nets[name]
        if net["length"] < args.min_length:
            continue
        wire_cap = spef.capacitance[name] - (net["pin_cap"] if spef.pin_cap_included else 0.0)
        wire_res = spef.resistance[name] - sum(count * via_resistance[cut] for cut, count in net["vias"].items() if count)
        if name not in cap_nets:
            unestimated += 1
        elif wire_cap > 0 and cap_nets[name]["length"] >= args.min_length:
            capacitance[name] = wire_cap
        if wire_res > 0:
            resistance[name] = wire_res
    if unestimated > 0.05 * len(matched):
        fail_input(f"{unestimated} of {len(matched)} routed {kind} nets are not in {args.estimate}")
    print(f"rc: fitting {len(capacitance)} nets of {args.min_length:g} um or more for capacitance, {len(resistance)} for resistance")
    if not capacitance or not resistance:
        fail_input("no nets to fit")

    # Fit the given layers, and any other that carries wire unless a fixed table prices it
    total = sum(cap_nets[name]["length"] for name in capacitance)
    fitted = [layer for layer in metals if layer in args.layers
              or not args.fixed and sum(cap_nets[name]["lengths"][layer] for name in capacitance) > 0.001 * total]
    if args.fixed:
        table = read_rc_table(args.fixed)[0]
        priced = [layer for layer in metals if layer not in fitted]
        for values, source in ((capacitance, cap_nets), (resistance, nets)):
            item = 1 if values is capacitance else 0
            for name in list(values):
                values[name] -= sum(source[name]["lengths"][layer] * table[layer][item] for layer in priced if layer in table)
                if values[name] <= 0:
                    del values[name]
        print(f"rc: wire on {' '.join(priced)} priced by {args.fixed}, {len(capacitance)} nets left to fit")
    unknown = [layer for layer in fitted if layer not in metals]
    if unknown:
        fail_input(f"layers {unknown} are not in {args.nets}")
    other = [layer for layer in metals if layer not in fitted]
    stray = sum(cap_nets[name]["lengths"][layer] for name in capacitance for layer in other)
    print(f"rc: fitting {' '.join(fitted)}; {stray:.1f} um of {total:.1f} um lies on other layers")
    cap_fit, cap_residual, cap_r2 = fit(cap_nets, fitted, capacitance, pin_term=args.pin_term)
    pin_cap = cap_fit.pop("pin", None)
    res_fit, res_residual, res_r2 = fit(nets, fitted, resistance)
    cap_quality = layer_quality(cap_nets, fitted, cap_residual, args.share)
    res_quality = layer_quality(nets, fitted, res_residual, args.share)

    # Judge each layer
    failures = []
    lines = [f"{'layer':6} {'nets':>7} {'own':>6} {'C fF/um':>9} {'table':>9} {'C resid':>8} {'C spread':>8}"
             f" {'R kOhm/um':>10} {'table':>10} {'R resid':>8} {'R spread':>8}"]
    for layer in fitted:
        cap, res = cap_quality[layer], res_quality[layer]
        flow_res, flow_cap = table.get(layer, (float("nan"), float("nan")))
        lines.append(f"{layer:6} {cap['used']:7d} {cap['mostly']:6d} {cap_fit[layer]:9.5f} {flow_cap:9.5f}"
                     f" {100 * cap['median']:+7.1f}% {100 * cap['spread']:7.1f}% {res_fit[layer]:10.6f} {flow_res:10.6f}"
                     f" {100 * res['median']:+7.1f}% {100 * res['spread']:7.1f}%")
        if cap["mostly"] < args.min_nets or res["mostly"] < args.min_nets:
            failures.append(f"{layer}: {min(cap['mostly'], res['mostly'])} nets run mostly on it, {args.min_nets} needed")
            continue
        if cap_fit[layer] <= 0 or res_fit[layer] <= 0:
            failures.append(f"{layer}: the fit gives a coefficient of zero")
        if not abs(cap["median"]) <= args.max_capacitance_residual:
            failures.append(f"{layer}: median capacitance residual {100 * cap['median']:+.1f}% of its own nets")
        if not abs(res["median"]) <= args.max_resistance_residual:
            failures.append(f"{layer}: median resistance residual {100 * res['median']:+.1f}% of its own nets")
    cap_spread = float(numpy.median(numpy.abs(list(cap_residual.values()))))
    res_spread = float(numpy.median(numpy.abs(list(res_residual.values()))))
    if pin_cap is not None:
        lines.append(f"pin access: {pin_cap:.5f} fF a pin, fitted with the layers and left out of the table")
        if not pin_cap > 1e-4:
            failures.append("the fit gives pin access a capacitance of zero")
    lines.append(f"all nets: capacitance R^2 {cap_r2:.3f}, median |residual| {100 * cap_spread:.1f}%;"
                 f" resistance R^2 {res_r2:.3f}, median |residual| {100 * res_spread:.1f}%")
    for what, value in (("capacitance", cap_r2), ("resistance", res_r2)):
        if not value >= args.min_r_squared:
            failures.append(f"{what} fit R^2 {value:.3f} is under {args.min_r_squared}")
    lines.append(f"nets: routed {kind} nets with wire on the layer; own: those with at least "
                 f"{100 * args.share:.0f}% of their length on it; resid: median of (fit - extracted) / extracted "
                 "over the own nets; spread: median of its magnitude")
    report = "\n".join(lines)
    print(report)
    if args.report:
        args.report.write_text(report + "\n" + "".join(f"FAIL {failure}\n" for failure in failures))

    if failures:
        for failure in failures:
            print(f"rc: FAIL {failure}")
        print(f"rc: {len(failures)} failed, no table written")
        sys.exit(1)

    # Write the table, keeping the flow's values where no fit was made
    if args.out:
        commit = args.commit or commit_of(Path(__file__).resolve().parent)
        values = {layer: (res_fit[layer], cap_fit[layer]) for layer in fitted}
        out = [
            "# Fitted RC table" + {"signal": "", "clock": " of the clock nets without a non-default rule",
                                   "trunk": " of the clock nets under a non-default rule"}[kind],
            "#",
            f"# Generated by scripts/rc_fit.py from stage {header.get('stage')} of design {header.get('design')},",
            f"# built at commit {commit}, with {args.spef.name} and {len(capacitance)} {kind} nets.",
            f"# Values are kOhm and fF per um. Vias and unfitted layers keep the values of"
            f" {(args.fixed or args.rc).parent.name}/{(args.fixed or args.rc).name}.",
        ]
        if args.estimate:
            out.append(f"# Capacitance is fitted on the global-route lengths of stage {estimate_header.get('stage')},"
                       " resistance on the detailed routes.")
        else:
            out.append("# Capacitance and resistance are fitted on the detailed routes as drawn.")
        if pin_cap is not None:
            out.append(f"# Capacitance is fitted with a term of {pin_cap:.5f} fF a pin for the pin access of the drawn")
            out.append("# wire, which the table leaves out: the global-route estimate adds its own at each pin.")
        out.append("")
        layers = sorted(set(metals) | set(table), key=lambda name: int(name[1:]))
        for layer in layers:
            if layer in values:
                cap = cap_quality[layer]
                out.append(f"# {layer}: {cap['mostly']} own nets, capacitance residual {100 * cap['median']:+.1f}%,"
                           f" resistance residual {100 * res_quality[layer]['median']:+.1f}%")
                resistance_value, capacitance_value = values[layer]
            elif layer in table:
                out.append(f"# {layer}: not fitted")
                resistance_value, capacitance_value = table[layer]
            else:
                continue
            out.append(f"set_layer_rc -layer {layer} -resistance {resistance_value:.6g} -capacitance {capacitance_value:.6g}")
        for via, value in via_resistance.items():
            out.append(f"set_layer_rc -via {via} -resistance {value:.6g}")

        # Average the wire values over the same layers as the flow's set-up
        missing = [layer for layer in ["M2", "M3", "M4", "M5", "M6", "M7"] if layer not in values and layer not in table]
        if missing:
            fail_input(f"no values for {missing}")
        merged = {layer: values.get(layer, table.get(layer)) for layer in layers}
        signal_rc = mean([merged[layer] for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]])
        clock_rc = mean([merged[layer] for layer in ["M5", "M6", "M7"]])
        if kind == "signal":
            out.append("")
            out.append("# Signals use M2 to M7; the clock tree runs on M5 to M7")
            out.append(f"set_wire_rc -signal -resistance {signal_rc[0]:.6g} -capacitance {signal_rc[1]:.6g}")
            out.append(f"set_wire_rc -clock -resistance {clock_rc[0]:.6g} -capacitance {clock_rc[1]:.6g}")
        args.out.write_text("\n".join(out) + "\n")
        print(f"rc: wrote {args.out}")
    print("rc: passed")


if __name__ == "__main__":
    main()
