#!/usr/bin/env python3
# Spare cells for the mapped ECO logic

import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import NetlistError  # noqa: E402

EXHAUSTIVE_INPUTS = 22
RELAX_ROUNDS = 20


def log(message):
    print(f"eco assign: {message}", flush=True)


def fail(message):
    print(f"eco assign: FAIL: {message}", flush=True)
    sys.exit(1)


def type_name(master):
    match = re.match(r"^(.*?)(x\d|xp\d)", master)
    return match.group(1) if match else master


def function_key(cell):
    # Cells of one type have the same pins and the same function on each output
    inputs = tuple(cell.inputs)
    tables = tuple((pin, netlist_sim.truth_table(cell.functions[pin], list(inputs))) for pin in cell.outputs)
    return inputs, tables


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def exhaustive(names):
    count = len(names)
    rows = 1 << count
    words = max(1, rows // 64)
    index = np.arange(words * 64, dtype=np.uint64) % np.uint64(rows)
    values = {}
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    for position, name in enumerate(names):
        bits = (index >> np.uint64(position)) & np.uint64(1)
        values[name] = (bits.reshape(words, 64) * weights).sum(axis=1, dtype=np.uint64)
    return values, words


def reference_outputs(changes, library, inputs, words):
    # The new logic as the revision's cells compute it, from the base nets at the ports
    ones = np.full(words, netlist_sim.ALL_ONES, dtype=np.uint64)
    values = {net: ones if value else ~ones for net, value in changes["constants"].items()}
    for item in changes["inputs"]:
        value = inputs[item["port"]]
        values[item["revision_net"]] = ~value if item["inverted"] else value
    for item in changes["cells"]:
        cell = library[item["master"]]
        pins = {pin: values[item["pins"][pin]] for pin in cell.inputs}
        for pin, text in cell.functions.items():
            if pin in item["pins"]:
                values[item["pins"][pin]] = netlist_sim.evaluate(text, pins, words)
    return {endpoint["output"]: values[endpoint["revision_net"]] for endpoint in changes["endpoints"]}


def mapped_outputs(mapped, library, inputs, words):
    simulation = netlist_sim.Simulation(mapped, library)
    free = {f"port:{name}": value for name, value in inputs.items()}
    simulation.run(free, words)
    return {port: simulation.values[port] for port in mapped.outputs}


def check_mapping(changes, mapped, library):
    ports = [item["port"] for item in changes["inputs"]]
    if sorted(mapped.inputs) != sorted(ports):
        fail(f"the mapped logic has inputs {sorted(mapped.inputs)}, the new logic {sorted(ports)}")
    if len(ports) <= EXHAUSTIVE_INPUTS:
        inputs, words = exhaustive(ports)
        how = f"on all {1 << len(ports)} input values"
    else:
        words = len(next(iter(changes["patterns"].values())))
        inputs = {port: np.array(changes["patterns"][port], dtype=np.uint64) for port in ports}
        how = f"on {words * 64} random patterns only, since it has {len(ports)} inputs"
    expected = reference_outputs(changes, library, inputs, words)
    found = mapped_outputs(mapped, library, inputs, words)
    for port, value in expected.items():
        if port not in found:
            fail(f"the mapped logic has no output {port}")
        if not np.array_equal(value, found[port]):
            fail(f"the mapped logic differs from the new logic at {port}")
    log(f"the mapped logic equals the new logic {how}")
    return how


def main():
    parser = argparse.ArgumentParser(description="Give each cell of the mapped ECO logic the nearest free spare of its type")
    parser.add_argument("--changes", type=Path, required=True, help="changes.json of the comparison")
    parser.add_argument("--mapped", type=Path, required=True, help="the new logic mapped onto spare masters")
    parser.add_argument("--setup", help="technology set-up of the flow, for the Liberty files")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, in place of the set-up's")
    parser.add_argument("--spares", type=Path, required=True, help="spares.tsv of the layout query")
    parser.add_argument("--pins", type=Path, required=True, help="pins.tsv of the layout query")
    parser.add_argument("--distance", type=float, required=True, help="largest distance in um from a cell's pins' centroid to its spare")
    parser.add_argument("--fanout", type=int, required=True, help="most loads that a data net may drive")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Read the new logic, its mapping and the libraries
    try:
        changes = json.loads(args.changes.read_text())
        mapped = netlist_sim.Netlist(args.mapped)
        paths = args.liberty
        if args.setup:
            text = Path(args.setup).read_text()
            paths = paths + re.search(r"^set libs\(ss\) \{([^}]*)\}", text, re.M).group(1).split()
        if not paths:
            fail("no Liberty files; give --setup or --liberty")
        library = netlist_sim.read_liberty(paths)
    except (OSError, ValueError, NetlistError) as error:
        fail(str(error))
    spares = read_table(args.spares)
    pins = read_table(args.pins)
    log(f"{len(mapped.instances)} mapped cells, {sum(row['free'] == '1' for row in spares)} free spares of {len(spares)}")

    # Prove the mapping against the revision's cells
    try:
        how = check_mapping(changes, mapped, library)
    except NetlistError as error:
        fail(str(error))

    # Group the free spares by function
    free = {}
    for row in spares:
        if row["free"] != "1":
            continue
        cell = library.get(row["master"])
        if cell is None or cell.kind != "logic":
            continue
        free.setdefault(function_key(cell), []).append((row["instance"], row["master"], (float(row["x_um"]), float(row["y_um"]))))

    # Connections of the mapped cells
    net_pins = {}
    for row in pins:
        net_pins.setdefault(row["net"], []).append((row["pin"], (float(row["x_um"]), float(row["y_um"]))))
    pin_place = {row["pin"]: (float(row["x_um"]), float(row["y_um"])) for row in pins}

    # A net that reaches a block port may meet only the port's buffer, which sign-off's electrical
    # check holds every port to, so a spare joins the buffered net beyond, which carries the same
    # value, wherever one is among the candidates. On release 1.9's base the nearest pins of three
    # address inputs were their ports', and the revision failed that check.
    port_nets = {net for net, rows in net_pins.items() if any(pin.startswith("PIN/") for pin, _ in rows)}
    candidates = {item["port"]: item["base"] for item in changes["inputs"]}
    aliases = dict(mapped.assigns)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        if net in ("1'b0", "1'b1"):
            fail(f"the mapped logic ties a net to {net}, which no spare can make")
        return net

    endpoints = {}
    for item in changes["endpoints"]:
        if item["endpoint"] not in pin_place:
            fail(f"the layout query gave no place for {item['endpoint']}")
        endpoints.setdefault(resolve(item["output"]), []).append(item["endpoint"])
    cells = {}
    drivers = {}
    loads = {}
    for instance in mapped.instances:
        cell = library.get(instance.master)
        if cell is None or cell.kind != "logic" or len(cell.outputs) != 1:
            fail(f"the mapped cell {instance.name} is a {instance.master}, which no spare type provides")
        instance.pins = {pin: resolve(net) for pin, net in instance.pins.items()}
        cells[instance.name] = (instance, cell)
        for pin, net in instance.pins.items():
            if cell.directions.get(pin) == "output":
                drivers[net] = instance.name
            else:
                loads.setdefault(net, []).append(instance.name)

    def output_net(name):
        instance, cell = cells[name]
        return instance.pins[cell.outputs[0]]

    moved = {pin for pins_moved in endpoints.values() for pin in pins_moved}
    pin_count = {net: len({pin for pin, _ in rows if pin not in moved}) for net, rows in net_pins.items()}
    gained = Counter()

    def port_point(port, near, take=False):
        # The nearest pin of any base net that carries the input, other than a pin that moves off it.
        # A net that one more pin would take past the fan-out limit is passed over.
        best = None
        inside = [net for net in candidates[port] if net not in port_nets]
        for net in inside or candidates[port]:
            if pin_count.get(net, 0) + gained[net] + 1 > args.fanout + 1:
                continue
            for pin, place in net_pins.get(net, []):
                if pin in moved:
                    continue
                if best is None or distance(place, near) < best[0]:
                    best = (distance(place, near), net, place)
        if best is None:
            fail(f"every base net that carries {port} ({' '.join(candidates[port][:5])}) is at the fan-out limit of "
                 f"{args.fanout} loads or has no pins in the layout query")
        if take:
            gained[best[1]] += 1
        return best[1], best[2]

    def connected_points(name, position):
        instance, cell = cells[name]
        points = []
        for pin in cell.inputs:
            net = instance.pins[pin]
            if net in candidates:
                points.append(port_point(net, position[name])[1])
            elif net in drivers:
                points.append(position[drivers[net]])
            else:
                fail(f"the mapped cell {name} has an undriven input {pin} on {net}")
        net = output_net(name)
        points += [position[load] for load in loads.get(net, [])]
        points += [pin_place[pin] for pin in endpoints.get(net, [])]
        return points

    # Start each cell at the centroid of the endpoints that it feeds, then let it settle between its pins
    reached = {}

    def feeds(name):
        if name not in reached:
            net = output_net(name)
            found = set(endpoints.get(net, []))
            for load in loads.get(net, []):
                found |= feeds(load)
            reached[name] = found
        return reached[name]

    # Leave out an inverter of an input whose complement the base carries near the inverter's endpoints
    complements = {item["port"]: item.get("complement", []) for item in changes["inputs"]}
    dropped = []
    for name in sorted(cells):
        instance, cell = cells[name]
        if len(cell.inputs) != 1 or netlist_sim.truth_table(cell.functions[cell.outputs[0]], cell.inputs) != 1:
            continue
        source = instance.pins[cell.inputs[0]]
        if not complements.get(source) or not feeds(name):
            continue
        anchor = centroid([pin_place[pin] for pin in feeds(name)])
        net = output_net(name)
        candidates[net] = complements[source]
        base_net, place = port_point(net, anchor)
        if distance(place, anchor) > args.distance:
            del candidates[net]
            continue
        del cells[name]
        del drivers[net]
        loads[source].remove(name)
        dropped.append(name)
        log(f"{name} ({type_name(cell.name)}) is left out: {base_net} of the base carries the complement of {source}, "
            f"{distance(place, anchor):.1f} um from the endpoints it feeds")
    if dropped:
        how += (f"; {len(dropped)} inverter{'s' if len(dropped) > 1 else ''} of its inputs then gave way to nets of the base "
                "that carry the complement")

    position = {name: centroid([pin_place[pin] for pin in feeds(name)]) for name in cells if feeds(name)}
    for name in cells:
        if name not in position:
            fail(f"the mapped cell {name} feeds no changed endpoint")
    fixed = {}

    def relax():
        for _ in range(RELAX_ROUNDS):
            for name in cells:
                if name not in fixed:
                    position[name] = centroid(connected_points(name, position))

    relax()

    # Take spares from the endpoints back, each the nearest free one of its type
    depth = {}

    def level(name):
        if name not in depth:
            net = output_net(name)
            depth[name] = 0 if net in endpoints else 1 + max(level(load) for load in loads[net])
        return depth[name]

    used = set()
    assigned = {}
    for name in sorted(cells, key=lambda item: (level(item), item)):
        instance, cell = cells[name]
        key = function_key(cell)
        target = centroid(connected_points(name, position))
        options = [(distance(place, target), spare, master, place) for spare, master, place in free.get(key, []) if spare not in used]
        if not options:
            fail(f"no free spare of type {type_name(cell.name)} for {name} ({cell.name}) at "
                 f"({target[0]:.1f}, {target[1]:.1f}) um; the layout has none left")
        reach, spare, master, place = min(options)
        if reach > args.distance:
            fail(f"no free spare of type {type_name(cell.name)} within {args.distance:g} um of {name} ({cell.name}) at "
                 f"({target[0]:.1f}, {target[1]:.1f}) um; the nearest, {spare}, is {reach:.1f} um away")
        used.add(spare)
        assigned[name] = (spare, master, place, target, reach)
        fixed[name] = True
        position[name] = place
        relax()
        log(f"{name} ({type_name(cell.name)}) takes {spare} ({master}) at ({place[0]:.1f}, {place[1]:.1f}) um, "
            f"{reach:.1f} um from the centroid of its pins")

    # Name the new nets and list the edits
    new_nets = {}
    for name in sorted(cells):
        net = output_net(name)
        new_nets[net] = f"eco_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"
    edits = [("create", new) for new in sorted(new_nets.values())]
    inputs_used = {}
    for name, (spare, master, place, target, reach) in sorted(assigned.items()):
        instance, cell = cells[name]
        for pin in cell.inputs:
            net = instance.pins[pin]
            if net in candidates:
                base_net, _ = port_point(net, place, take=True)
                inputs_used[(spare, pin)] = base_net
                edits.append(("connect", spare, pin, base_net))
            else:
                edits.append(("connect", spare, pin, new_nets[net]))
        edits.append(("connect", spare, cell.outputs[0], new_nets[output_net(name)]))
    for net, pins_moved in sorted(endpoints.items()):
        for pin in pins_moved:
            instance_name, pin_name = pin.rsplit("/", 1)
            if net in new_nets:
                target = new_nets[net]
            elif net in candidates:
                target, _ = port_point(net, pin_place[pin], take=True)
            else:
                fail(f"the mapped net {net} is neither driven by a cell nor an input")
            edits.append(("connect", instance_name, pin_name, target))
    with open(args.out / "edits.tsv", "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")

    # Record each spare with its distance to its loads
    with open(args.out / "spares_used.tsv", "w") as handle:
        handle.write("instance\tmaster\ttype\tcell\tx_um\ty_um\tcentroid_um\tloads\tfarthest_load_um\n")
        for name, (spare, master, place, target, reach) in sorted(assigned.items(), key=lambda item: item[1][0]):
            net = output_net(name)
            load_places = [assigned[load][2] for load in loads.get(net, [])] + [pin_place[pin] for pin in endpoints.get(net, [])]
            load_names = [assigned[load][0] for load in loads.get(net, [])] + endpoints.get(net, [])
            farthest = max(distance(place, load) for load in load_places)
            handle.write(f"{spare}\t{master}\t{type_name(master)}\t{name}\t{place[0]:.3f}\t{place[1]:.3f}\t{reach:.1f}\t"
                         f"{' '.join(load_names)}\t{farthest:.1f}\n")
    (args.out / "mapping.txt").write_text(f"{how}\n")
    log(f"{len(assigned)} spares taken, {len(new_nets)} new nets, {len(edits)} edits written to {args.out / 'edits.tsv'}")


if __name__ == "__main__":
    main()
