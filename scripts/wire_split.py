#!/usr/bin/env python3
"""Wire delay of the worst paths split into route and table parts"""

import argparse
import gzip
import math
import re
import statistics
from collections import defaultdict
from pathlib import Path

import numpy

# Pin access that the fitted table leaves out of the drawn wire, in fF a pin (flow/rc_fit.tcl)
PIN_ACCESS_FF = 0.01004

# Nets counted in the scatter, by their estimated wire delay to the path's load, in ps
SCATTER_FLOOR_PS = 0.5

SLACK_LIMIT = 10.0

# Slope of the next stage's slew term on the wire term over the 200 worst endpoints of
# release 1.4's route stage (correlation_paths.rpt)
SLOPE_OF_SLEW = 0.31


def fail(message):
    raise SystemExit(f"wire_split: {message}")


def read_steps(path):
    """Each wire of each worst path: endpoint, net, driver and load pin, estimated and extracted delay."""
    rows = [line.split() for line in open(path) if not line.startswith("#")][1:]
    steps = []
    for before, point in zip(rows, rows[1:]):
        if before[0] == point[0] and point[1] == "data" and point[3] != before[3]:
            steps.append(dict(endpoint=point[0], net=point[5], driver=before[2], load=point[2],
                              estimated=float(point[6]) - float(before[6]), extracted=float(point[7]) - float(before[7])))
    return steps


def read_spef(path, wanted):
    """Connections, ground and coupling capacitance (fF) and resistors (ohm) of the wanted nets."""
    names, nets = {}, {}
    scale = 1e3
    net = section = None

    def node(token):
        token = token.lstrip("*")
        if ":" in token:
            owner, pin = token.rsplit(":", 1)
            return f"{names.get(owner, owner)}:{pin}"
        return names.get(token, token)

    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            if net is None:
                if line.startswith("*D_NET"):
                    name = names.get(line.split()[1].lstrip("*"))
                    if name in wanted:
                        net = dict(conn={}, cell={}, ground=defaultdict(float), coupling=[], res=[])
                        nets[name] = net
                elif line.startswith("*C_UNIT"):
                    fields = line.split()
                    scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
                else:
                    match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                    if match:
                        names[match.group(1)] = match.group(2).replace("\\", "")
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                net = None
            elif section == "*CONN" and fields[0] in ("*I", "*P"):
                net["conn"][node(fields[1])] = fields[2]
                if "*D" in fields:
                    net["cell"][node(fields[1])] = fields[fields.index("*D") + 1]
            elif section == "*CAP" and len(fields) == 3:
                net["ground"][node(fields[1])] += float(fields[2]) * scale
            elif section == "*CAP" and len(fields) == 4:
                net["coupling"].append((node(fields[1]), node(fields[2]), float(fields[3]) * scale))
            elif section == "*RES":
                net["res"].append((node(fields[1]), node(fields[2]), float(fields[3])))
    return nets


def read_pin_caps(setup):
    """Input pin capacitance (fF) of every cell of the slow corner."""
    text = Path(setup).read_text()
    libraries = []
    for key in ("libs", "macro_libs"):
        match = re.search(r"set %s\(ss\) \{([^}]*)\}" % key, text)
        libraries += match.group(1).split() if match else []
    caps = {}
    for library in libraries:
        cell = pin = None
        opener = gzip.open if library.endswith(".gz") else open
        for line in opener(library, "rt"):
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and pin:
                caps[(cell, pin)] = float(match.group(1))
                pin = None
    return caps


def read_rc_table(path):
    """Layer resistance (ohm/um) and capacitance (fF/um), and via resistance (ohm), of a set-up RC table."""
    resistance, capacitance, via = {}, {}, {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            resistance[match.group(1)] = float(match.group(2)) * 1e3
            capacitance[match.group(1)] = float(match.group(3))
        match = re.match(r"set_layer_rc -via V(\d) -resistance (\S+)", line)
        if match:
            via[int(match.group(1))] = float(match.group(2)) * 1e3
    return resistance, capacitance, via


def read_lef_pins(paths):
    """Size and pin rectangles of every cell, in um."""
    cells = {}
    for path in paths:
        cell = pin = layer = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                cell = fields[1]
                cells[cell] = [0.0, 0.0, {}]
            elif fields[0] == "SIZE" and cell:
                cells[cell][0], cells[cell][1] = float(fields[1]), float(fields[3])
            elif fields[0] == "PIN" and cell:
                pin = fields[1]
                cells[cell][2][pin] = []
            elif fields[0] == "LAYER" and pin:
                layer = fields[1]
            elif fields[0] == "RECT" and pin:
                cells[cell][2][pin].append((layer, *map(float, fields[1:5])))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in (pin, cell):
                pin = None if fields[1] == pin else pin
                cell = None if fields[1] == cell else cell
    return cells


def read_def(path, wanted):
    """Placement of every instance, database units, and the statement of each wanted net."""
    components, nets = {}, {}
    units = 1000
    section = None
    lines = name = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "nets":
                if line.startswith("END NETS"):
                    break
                if lines is None:
                    match = re.match(r"\s*- (\S+)", line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        lines = [] if name in wanted else False
                if lines is not None:
                    if lines is not False:
                        lines.append(line)
                    if line.rstrip().endswith(";"):
                        if lines is not False:
                            nets[name] = " ".join(lines)
                        lines = None
    return components, units, nets


def drawn_wires(text):
    """Connections, wires and vias of a DEF net statement, in database units."""
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
    wires, vias = [], []
    routing = text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    index = 0
    layer = last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            layer, last = tokens[index + 1], None
            index += 2
        elif token == "RECT":
            index += 6
        elif token == "(":
            end = tokens.index(")", index)
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            if last is not None:
                wires.append((layer, *last, x, y))
            last = (x, y)
            index = end + 1
        elif token.lower().startswith("via"):
            vias.append((layer, *last, token))
            index += 1
        else:
            index += 1
    return connections, wires, vias


def global_wires(segments):
    """Wires and vias of a net's global route segments."""
    wires, vias = [], []
    for x1, y1, layer1, x2, y2, layer2 in segments:
        if layer1 == layer2:
            wires.append((layer1, x1, y1, x2, y2))
        else:
            low = min(int(layer1[1]), int(layer2[1]))
            vias.append((f"M{low}", x1, y1, f"VIA{low}{low + 1}"))
    return wires, vias


def read_segments(path, wanted):
    segments, net = {}, None
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0] if fields[0] in wanted else None
            if net:
                segments[net] = []
        elif len(fields) == 6 and net:
            segments[net].append((int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4]), fields[5]))
    return segments


def via_cuts(name):
    match = re.match(r"(?:VIA\d\d|via\d_\d_\d+_\d+)_(\d+)_(\d+)_", name)
    return int(match.group(1)) * int(match.group(2)) if match else 1


def pin_shapes(components, cells, instance, pin):
    """M1 rectangles of a pin, in database units, after the instance's orientation."""
    cell, x0, y0, orient = components[instance]
    width, height, pins = cells[cell]
    shapes = []
    for layer, x1, y1, x2, y2 in pins.get(pin, []):
        if layer != "M1":
            continue
        if orient in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orient in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        shapes.append((x0 + x1 * 1000, y0 + y1 * 1000, x0 + x2 * 1000, y0 + y2 * 1000))
    return shapes


class Wiring:
    """RC graph of one net's wires priced by an RC table; nodes are (layer, x, y)."""

    def __init__(self, wires, vias, table, units, pins):
        resistance, capacitance, via = table
        self.edges = []
        self.caps = defaultdict(float)
        self.pins = pins
        points = defaultdict(set)
        for layer, x1, y1, x2, y2 in wires:
            points[layer].update({(x1, y1), (x2, y2)})
        for layer, x, y, _ in vias:
            points[layer].add((x, y))
            points[f"M{int(layer[1]) + 1}"].add((x, y))
        for layer, x, y in pins.values():
            points[layer].add((x, y))

        # Split each wire at every node on it
        for layer, x1, y1, x2, y2 in wires:
            if (x1, y1) == (x2, y2):
                continue
            if x1 == x2:
                low, high = sorted((y1, y2))
                chain = [(x1, y) for y in sorted({y for x, y in points[layer] if x == x1 and low <= y <= high})]
            else:
                low, high = sorted((x1, x2))
                chain = [(x, y1) for x in sorted({x for x, y in points[layer] if y == y1 and low <= x <= high})]
            for start, end in zip(chain, chain[1:]):
                length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
                self.edges.append(((layer, *start), (layer, *end), resistance[layer] * length, layer, length))
                self.caps[(layer, *start)] += capacitance[layer] * length / 2
                self.caps[(layer, *end)] += capacitance[layer] * length / 2
        for layer, x, y, name in vias:
            level = int(layer[1])
            self.edges.append(((layer, x, y), (f"M{level + 1}", x, y), via[level] / via_cuts(name), f"V{level}", 0.0))

    def path(self, start, end):
        """Edges from one node to another."""
        links = defaultdict(list)
        for edge in self.edges:
            links[edge[0]].append((edge[1], edge))
            links[edge[1]].append((edge[0], edge))
        previous = {start: None}
        queue = [start]
        while queue:
            node = queue.pop(0)
            for other, edge in links[node]:
                if other not in previous:
                    previous[other] = (node, edge)
                    queue.append(other)
        if end not in previous:
            return None
        edges = []
        while previous[end]:
            end, edge = previous[end]
            edges.append(edge)
        return edges


def elmore(resistors, caps, driver, load):
    """Elmore delay (ps) and driving-point resistance (ohm) from the driver to a load node."""
    nodes = sorted({node for resistor in resistors for node in resistor[:2]} | set(caps), key=str)
    index = {node: number for number, node in enumerate(nodes)}
    conductance = numpy.zeros((len(nodes), len(nodes)))
    for start, end, ohms in resistors:
        siemens = 1.0 / max(ohms, 1e-3)
        i, j = index[start], index[end]
        conductance[i, i] += siemens
        conductance[j, j] += siemens
        conductance[i, j] -= siemens
        conductance[j, i] -= siemens
    keep = [number for number in range(len(nodes)) if number != index[driver]]
    matrix = conductance[numpy.ix_(keep, keep)] + numpy.eye(len(keep)) * 1e-12
    inverse = numpy.linalg.inv(matrix)
    column = keep.index(index[load])
    delay = inverse[column] @ numpy.array([caps.get(nodes[number], 0.0) for number in keep])
    return delay * 1e-3, inverse[column, column]


def spef_delay(net, driver, load, pin_caps):
    """Elmore delay of a SPEF net, with coupling taken to ground and the load pins' capacitance."""
    caps = defaultdict(float, net["ground"])
    own = set(net["conn"]) | {node for resistor in net["res"] for node in resistor[:2]}
    for first, second, value in net["coupling"]:
        caps[first if first in own else second] += value
    for node, direction in net["conn"].items():
        if direction == "I":
            caps[node] += pin_caps.get((net["cell"].get(node), node.rsplit(":", 1)[1]), 0.0)
    return elmore(net["res"], caps, driver, load)


def attach_pins(connections, components, cells, wires, vias, nearest_only):
    """Node of each pin: an M1 via or wire end on its shapes, or else the one nearest its centre."""
    ends = [(x, y) for layer, x, y, _ in vias if layer == "M1"]
    ends += [(x, y) for layer, x1, y1, x2, y2 in wires if layer == "M1" for x, y in ((x1, y1), (x2, y2))]
    if not ends:
        return None
    pins = {}
    for instance, pin in connections:
        if instance == "PIN" or instance not in components or components[instance][0] not in cells:
            continue
        shapes = pin_shapes(components, cells, instance, pin)
        if not shapes:
            continue
        x = statistics.mean((shape[0] + shape[2]) / 2 for shape in shapes)
        y = statistics.mean((shape[1] + shape[3]) / 2 for shape in shapes)
        inside = [end for end in ends if any(shape[0] - 1 <= end[0] <= shape[2] + 1 and shape[1] - 1 <= end[1] <= shape[3] + 1
                                             for shape in shapes)]
        choice = inside if inside and not nearest_only else ends
        best = min(choice, key=lambda end: abs(end[0] - x) + abs(end[1] - y))
        pins[f"{instance}:{pin}"] = ("M1", *best)
    return pins


def wiring_delay(wiring, components, pin_caps, driver, load):
    """Elmore delay (ps) and driving-point resistance of a table-priced wiring, with pin access and pin loads."""
    caps = defaultdict(float, wiring.caps)
    for name, node in wiring.pins.items():
        caps[node] += PIN_ACCESS_FF
        if name != driver:
            instance, pin = name.rsplit(":", 1)
            caps[node] += pin_caps.get((components[instance][0], pin), 0.0)
    resistors = [edge[:3] for edge in wiring.edges]
    return elmore(resistors, caps, wiring.pins[driver], wiring.pins[load])


def path_facts(wiring, driver, load):
    """Length (um) and via count on the wiring's path from driver to load."""
    edges = wiring.path(wiring.pins[driver], wiring.pins[load])
    if edges is None:
        return None
    length = sum(edge[4] for edge in edges)
    vias = sum(1 for edge in edges if edge[3].startswith("V"))
    return length, vias


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, type=Path, help="detailed-routed stage folder (6_droute) with rc/ dumps")
    parser.add_argument("--setup", required=True, type=Path, help="0_setup folder of the same build")
    parser.add_argument("--out", required=True, type=Path, help="report file")
    parser.add_argument("--list", type=int, default=10, help="endpoints listed with their nets")
    parser.add_argument("--gain", type=float, default=None, help="endpoint error over the wire error, if not fitted")
    args = parser.parse_args()
    dump = args.stage / "rc"
    setup_text = (args.setup / "setup.tcl").read_text()

    # Read the worst paths' wires and both parasitics
    steps = read_steps(dump / "path_points.txt")
    wanted = {step["net"] for step in steps}
    print(f"wire_split: {len(steps)} wires of {len(wanted)} nets on the worst paths")
    estimate = read_spef(dump / "estimate.spef", wanted)
    extraction = read_spef(args.stage / "sru.spef", wanted)
    print(f"wire_split: read {len(estimate)} estimated and {len(extraction)} extracted nets")
    pin_caps = read_pin_caps(args.setup / "setup.tcl")
    cells = read_lef_pins(re.search(r"set cell_lefs \{([^}]*)\}", setup_text).group(1).split())
    components, units, statements = read_def(args.stage / "sru.def", wanted)
    segments = read_segments(dump / "route_segments.txt", wanted)
    table = read_rc_table(args.setup / "rc.tcl")
    print(f"wire_split: read the drawn wiring of {len(statements)} nets and the global routes of {len(segments)}")

    # Price the drawn and global wiring of each net by the table
    drawn, planned = {}, {}
    for net in wanted:
        if net not in statements or net not in segments:
            continue
        connections, wires, vias = drawn_wires(statements[net])
        pins = attach_pins(connections, components, cells, wires, vias, False)
        if pins:
            drawn[net] = Wiring(wires, vias, table, units, pins)
        wires, vias = global_wires(segments[net])
        pins = attach_pins(connections, components, cells, wires, vias, True)
        if pins:
            planned[net] = Wiring(wires, vias, table, units, pins)

    # Split each wire's delay difference
    rows = []
    for step in steps:
        net = step["net"]
        driver, load = (pin.replace("/", ":") if pin.count("/") == 1 else pin[::-1].replace("/", ":", 1)[::-1]
                        for pin in (step["driver"], step["load"]))
        if net not in drawn or net not in estimate or net not in extraction:
            continue
        if not {driver, load} <= set(drawn[net].pins) or not {driver, load} <= set(estimate[net]["conn"]):
            continue
        if drawn[net].pins[driver] == drawn[net].pins[load]:
            continue
        estimated, estimated_ohms = spef_delay(estimate[net], driver, load, pin_caps)
        extracted, extracted_ohms = spef_delay(extraction[net], driver, load, pin_caps)
        priced, priced_ohms = wiring_delay(drawn[net], components, pin_caps, driver, load)
        facts = path_facts(drawn[net], driver, load)
        plan = path_facts(planned[net], driver, load) if net in planned and {driver, load} <= set(planned[net].pins) else None
        rows.append(dict(step, A=estimated, B=priced, C=extracted, ohms=(estimated_ohms, priced_ohms, extracted_ohms),
                         drawn=facts, planned=plan, fanout=len(drawn[net].pins) - 1,
                         length=sum(edge[4] for edge in drawn[net].edges)))
    print(f"wire_split: split {len(rows)} of {len(steps)} wires")

    # Sum the parts over each endpoint
    ends = defaultdict(lambda: dict(timer=0.0, route=0.0, table=0.0, rows=[]))
    for row in rows:
        end = ends[row["endpoint"]]
        end["timer"] += row["extracted"] - row["estimated"]
        end["route"] += row["B"] - row["A"]
        end["table"] += row["C"] - row["B"]
        end["rows"].append(row)
    timer = numpy.array([end["timer"] for end in ends.values()])
    route = numpy.array([end["route"] for end in ends.values()])
    rest = numpy.array([end["table"] for end in ends.values()])

    lines = [f"Wire delay of the {len(ends)} worst extracted endpoints' data paths, extracted minus estimated, in ps",
             "A positive value makes the estimate optimistic. Elmore delays from the driver to the path's load:",
             "A on the estimate, B on the drawn route priced by the set-up table (rc.tcl, with its pin term),",
             "C on the extraction. route = B - A (drawn against global route), table = C - B.", "",
             f"wires split            {len(rows)} of {len(steps)}",
             f"timer wire term, sum   {timer.sum():+.1f}",
             f"route part, sum        {route.sum():+.1f}   mean {route.mean():+.2f}  std {route.std():.2f}",
             f"table part, sum        {rest.sum():+.1f}   mean {rest.mean():+.2f}  std {rest.std():.2f}",
             f"correlation of the endpoints' wire term with route {numpy.corrcoef(timer, route)[0, 1]:.2f},"
             f" with table {numpy.corrcoef(timer, rest)[0, 1]:.2f}", ""]

    # Derive a wire delay bound as the load delay bound is derived
    unique = {(row["net"], row["load"]): row for row in rows}
    ratios = [row["extracted"] / row["estimated"] for row in unique.values() if row["estimated"] >= SCATTER_FLOOR_PS]
    counts = [sum(1 for row in end["rows"] if row["estimated"] >= SCATTER_FLOOR_PS) for end in ends.values()]
    low, high = percentile(ratios, 5), percentile(ratios, 95)
    width = (high - low) / 2
    per_path = percentile(counts, 90)
    gain = args.gain if args.gain else 1.0 + SLOPE_OF_SLEW
    bound = SLACK_LIMIT / (gain * width * math.sqrt(per_path))
    over = sorted((row for row in unique.values() if row["estimated"] > bound), key=lambda row: -row["estimated"])
    lines += [f"Wire delay scatter of the {len(ratios)} path wires of {SCATTER_FLOOR_PS} ps and more (extracted over estimated):"
              f" 5th {low:.3f}, 95th {high:.3f} percentile",
              f"such wires a path, 90th percentile {per_path:.0f}; gain {gain:.2f}",
              f"bound {SLACK_LIMIT:g} / ({gain:.2f} x {width:.3f} x sqrt({per_path:.0f})) = {bound:.1f} ps;"
              f" {len(over)} path wires over it on the estimate", ""]
    for row in over[:args.list]:
        lines.append(f"    {row['net']:28} to {row['load']:40} {row['estimated']:5.2f} / {row['extracted']:5.2f} ps")
    lines.append("")

    # List the endpoints of largest wire term with the wires that carry it
    lines.append("endpoint                                                 wire  route  table")
    for name, end in sorted(ends.items(), key=lambda item: -abs(item[1]["timer"]))[:args.list]:
        lines.append(f"{name:55} {end['timer']:+6.2f} {end['route']:+6.2f} {end['table']:+6.2f}")
        for row in sorted(end["rows"], key=lambda row: -abs(row["C"] - row["A"]))[:3]:
            plan = row["planned"] or (float("nan"), 0)
            lines.append(f"    {row['net']:14} to {row['load'][-30:]:30} A {row['A']:5.2f} B {row['B']:5.2f} C {row['C']:5.2f}"
                         f"  R {row['ohms'][0]:4.0f}/{row['ohms'][1]:4.0f}/{row['ohms'][2]:4.0f} ohm"
                         f"  path {plan[0]:4.1f}/{row['drawn'][0]:4.1f} um, {plan[1]}/{row['drawn'][1]} vias, {row['fanout']} loads")
    report = "\n".join(lines)
    print(report)
    args.out.write_text(report + "\n")
    print(f"wire_split: wrote {args.out}")


if __name__ == "__main__":
    main()
