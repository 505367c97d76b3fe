#!/usr/bin/env python3
"""Block views: ports, corner order and timing of the hand-off set"""

import argparse
import os
import re
import statistics
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from pending import exit_with

# Slowest first
CORNERS = ["ss", "tt", "ff"]
TIMED_CORNERS = ["ss", "ff"]
TOLERANCE_PS = 1.0
SESSION_TIMEOUT_S = 3600
DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


def bus_widths(pins):
    widths = {}
    for name in pins:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if found:
            widths[found.group(1)] = widths.get(found.group(1), 0) + 1
    return widths


def lef_pins(path):
    text = path.read_text()
    if not re.search(r"^MACRO \S+", text, re.M):
        raise SystemExit(f"views: {path} holds no MACRO")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            pins[name] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    return pins


def clock_to_output(path):
    """Each pin's direction and, for outputs, the least clock-to-output delay of its rising-edge arcs."""
    text = path.read_text()
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    if not starts:
        raise SystemExit(f"views: {path} has no pins")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            raise SystemExit(f"views: pin {name} of {path} has no direction")
        delays = []
        for arc in re.split(r"timing\(\)\s*\{", body)[1:]:
            if "timing_type : rising_edge;" not in arc:
                continue
            for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(\"([\d.eE+-]+)", arc):
                delays.append(float(table))
        pins[name] = (direction.group(1), min(delays) if delays else None)
    return pins


def netlist(path, top):
    """The top module's ports by bit, and each instance's master and the nets on its pins."""
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise SystemExit(f"views: {path} has no module {top}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                                                 module.group(1), re.M):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise SystemExit(f"views: module {top} of {path} declares no ports")
    cells = {}
    for master, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                                         module.group(1), re.M | re.S):
        nets = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", pins):
            found = re.findall(r"\\\S+|\d+'[bBdDhHoO]\w+|(?<![\w'])[A-Za-z_][\w$]*(?:\[\d+\])?", value)
            if found:
                nets[pin] = [net.lstrip("\\") for net in found]
        cells[name.lstrip("\\")] = (master, nets)
    return ports, cells


def unloaded_drivers(names, ports, cells):
    """Sort the drivers that the timer found without parasitics: input ports and cell outputs without
    a load, drivers with a load, and names that the netlist lacks."""
    pins = {}
    for _, nets in cells.values():
        for net in (net for value in nets.values() for net in value):
            pins[net] = pins.get(net, 0) + 1
    kinds = {"input port": [], "cell output": [], "loaded": [], "unknown": []}
    for name in names:
        name = name.replace("\\", "")
        instance, _, pin = name.rpartition("/")
        if not instance:
            kinds["input port" if ports.get(name) == "input" and not pins.get(name) else "loaded"].append(name)
            continue
        if instance not in cells:
            kinds["unknown"].append(name)
            continue
        nets = cells[instance][1]
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if pin in nets:
            value = nets[pin]
        elif bit and bit.group(1) in nets:
            # Bit 0 of a bus pin is the last net of its concatenation
            value = nets[bit.group(1)][::-1][int(bit.group(2)):][:1]
        else:
            value = []
        net = value[0] if value else None
        kinds["cell output" if net is None or (pins.get(net) == 1 and net not in ports) else "loaded"].append(name)
    return kinds


def spef_ports(path):
    names = {}
    ports = {}
    section = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                section = line.strip()
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "*NAME_MAP" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2 and fields[1] in DIRECTIONS:
                ports[names.get(fields[0], fields[0]).replace("\\", "")] = DIRECTIONS[fields[1]]
            elif line.startswith("*"):
                section = None
    if not ports:
        raise SystemExit(f"views: {path} lists no ports")
    return ports


def port_names(argument, known):
    """The ports that a get_ports argument names, with * and ? as wildcards."""
    names = argument.strip("{}").split()
    found = set()
    unknown = []
    for name in names:
        pattern = re.escape(name).replace(r"\*", ".*").replace(r"\?", ".")
        matches = {port for port in known if re.fullmatch(pattern, port)}
        found |= matches
        if not matches:
            unknown.append(name)
    return found, unknown


def sdc_ports(path, known):
    """Ports that the SDC names, delays and clocks, and any sign that it leans on another file."""
    text = path.read_text().replace("\\\n", " ")
    named, unknown, inputs, outputs, clocks, outside = set(), set(), set(), set(), set(), []
    for number, line in enumerate(text.splitlines(), 1):
        command = line.split()[0] if line.split() else ""
        if command.startswith("#"):
            continue
        if command in ("source", "read_sdc", "include") or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line) \
                or re.search(r"(^|[\s{\"])/[A-Za-z]", line):
            outside.append(f"line {number}: {line.strip()[:80]}")
        for argument in re.findall(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", line):
            found, missing = port_names(argument, known)
            named |= found
            unknown.update(missing)
            if command == "set_input_delay":
                inputs |= found
            elif command == "set_output_delay":
                outputs |= found
            elif command == "create_clock":
                clocks |= found
    return named, unknown, inputs, outputs, clocks, outside


def compare_ports(label, pins, reference, failures):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    turned = sorted(name for name in set(pins) & set(reference) if pins[name] != reference[name])
    if missing:
        failures.append(f"the {label} lacks {len(missing)} of the LEF's pins, such as {missing[:3]}")
    if extra:
        failures.append(f"the {label} has {len(extra)} pins that the LEF lacks, such as {extra[:3]}")
    if turned:
        failures.append(f"the {label} gives {len(turned)} pins another direction than the LEF, such as {turned[:3]}")
    widths, lef_widths = bus_widths(pins), bus_widths(reference)
    wrong = sorted(name for name in set(widths) | set(lef_widths) if widths.get(name) != lef_widths.get(name))
    if wrong:
        failures.append(f"the {label} gives buses other widths than the LEF: "
                        + ", ".join(f"{name} {widths.get(name, 0)} against {lef_widths.get(name, 0)}" for name in wrong[:3]))


def session(command, environment, log):
    """Run one timing session and return its worst slack by corner and side, and the drivers it found
    without parasitics."""
    print(f"views: timing {log.stem} with {command[0]}", flush=True)
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"{log.stem} ran past {SESSION_TIMEOUT_S} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None, f"{log.stem} stopped with status {result.returncode}, see {log}"
    slacks = {}
    annotation = None
    unannotated = []
    block = None
    for line in result.stdout.splitlines():
        marker = re.fullmatch(r"view_timing: (begin (\S+)(?: (\S+))?|end)", line.strip())
        if marker:
            block = None if marker.group(1) == "end" else (marker.group(2), marker.group(3))
            if block and block[0] != "annotation":
                slacks[block] = None
            continue
        if block is None or not line.strip() or line.startswith("Group") or set(line.strip()) == {"-"}:
            continue
        if block[0] == "annotation":
            counts = re.match(r"Found (\d+) (partially )?unannotated drivers", line.strip())
            if counts:
                if not counts.group(2):
                    annotation = int(counts.group(1))
                block = ("annotation", "partial" if counts.group(2) else "none")
            elif block[1] == "none":
                unannotated.append(line.strip())
            continue
        value = re.fullmatch(r"(.*\S)\s+(-?\d+\.\d+)", line.strip())
        if not value:
            return None, f"{log.stem} printed a line that the check cannot read: {line.strip()[:80]}"
        slack = float(value.group(2))
        slacks[block] = slack if slacks[block] is None else min(slacks[block], slack)
    wanted = {(corner, side) for corner in TIMED_CORNERS for side in ("max", "min")}
    if set(slacks) != wanted or None in slacks.values():
        return None, f"{log.stem} reported no slack for {sorted(wanted - {key for key, value in slacks.items() if value is not None})}"
    if annotation is None:
        return None, f"{log.stem} gave no parasitic annotation count"
    if len(unannotated) != annotation:
        return None, f"{log.stem} counted {annotation} drivers without parasitics but named {len(unannotated)}"
    return (slacks, unannotated), None


def compare_timing(args, modes, ports, cells, failures, checked):
    """Time each mode twice, on the layout with the project's constraints and on the views alone."""
    args.work.mkdir(parents=True, exist_ok=True)
    common = {"VIEW_SETUP": str(args.setup), "VIEW_SPEF": str(args.spef), "VIEW_TOP": args.top}
    script = str(Path(__file__).resolve().parent / "view_timing.tcl")
    jobs = {}
    for mode, view_sdc in modes.items():
        project_sdc = args.constraints / f"{mode}.sdc"
        if not project_sdc.exists():
            failures.append(f"no project constraints {project_sdc} for mode {mode}")
            continue
        jobs[(mode, "layout")] = (["openroad", "-exit", "-no_init", "-threads", "1", script],
                                  {**common, "VIEW_DEF": str(args.layout), "VIEW_SDC": str(project_sdc.resolve())},
                                  args.work / f"{mode}_layout.log")
        jobs[(mode, "views")] = (["sta", "-no_splash", "-no_init", "-exit", script],
                                 {**common, "VIEW_NETLIST": str(args.logic_netlist), "VIEW_SDC": str(view_sdc)},
                                 args.work / f"{mode}_views.log")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: session(*job), jobs.values())))
    for _, error in results.values():
        if error:
            failures.append(error)
    for mode in modes:
        layout, _ = results.get((mode, "layout"), (None, None))
        views, _ = results.get((mode, "views"), (None, None))
        if not layout or not views:
            continue
        if len(views[1]) != len(layout[1]):
            failures.append(f"{mode}: the SPEF view leaves {len(views[1])} drivers of the view netlist without parasitics "
                            f"and {len(layout[1])} of the layout")
        else:
            checked.append(f"{mode}: the SPEF view leaves {len(views[1])} drivers without parasitics on the view netlist, "
                           f"as on the layout")

        # Only a driver without a load may go without parasitics
        kinds = unloaded_drivers(views[1], ports, cells)
        if kinds["loaded"]:
            failures.append(f"{mode}: {len(kinds['loaded'])} drivers with a load have no parasitics in the SPEF view, "
                            f"such as {kinds['loaded'][:3]}")
        if kinds["unknown"]:
            failures.append(f"{mode}: the timer names {len(kinds['unknown'])} drivers without parasitics that the view "
                            f"netlist lacks, such as {kinds['unknown'][:3]}")
        if views[1] and not (kinds["loaded"] or kinds["unknown"]):
            found = [f"{len(kinds[kind])} {kind}s, such as {kinds[kind][:3]}" for kind in ("input port", "cell output")
                     if kinds[kind]]
            checked.append(f"{mode}: none of them has a load: {' and '.join(found)}")
        for corner in TIMED_CORNERS:
            for side, check in (("max", "setup"), ("min", "hold")):
                expected, found = layout[0][(corner, side)], views[0][(corner, side)]
                line = f"{mode} {check} WNS at {corner}: layout {expected:.3f} ps, views {found:.3f} ps"
                if abs(expected - found) > TOLERANCE_PS:
                    failures.append(f"{line}, more than {TOLERANCE_PS:g} ps apart")
                else:
                    checked.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path, help="the final netlist with every cell")
    parser.add_argument("--logic-netlist", required=True, type=Path, help="the netlist without physical-only cells")
    parser.add_argument("--sdc", required=True, action="append", metavar="MODE=FILE", help="a mode's view SDC")
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--untimed", action="append", default=[], help="an input that a delay bound stands in for, such as a reset")
    parser.add_argument("--layout", type=Path, help="final DEF; with it each mode is timed on the layout and on the views")
    parser.add_argument("--setup", type=Path, help="setup.tcl of the technology set-up")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--top", default="sru")
    parser.add_argument("--work", type=Path, default=Path("build/views-check"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("views", nargs=3, type=Path, help="the timing views at SS, TT and FF")
    args = parser.parse_args()
    modes = {}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not path:
            parser.error(f"--sdc takes MODE=FILE, not {item}")
        modes[mode] = Path(path)
    if args.layout and not (args.setup and args.spef):
        parser.error("--layout needs --setup and --spef")

    failures = []
    checked = []

    # Ports of every view against the LEF
    print("views: reading the LEF, netlists and timing views", flush=True)
    before = len(failures)
    lef = lef_pins(args.lef)
    views = {corner: clock_to_output(path) for corner, path in zip(CORNERS, args.views)}
    netlist_ports, cells = netlist(args.netlist, args.top)
    logic_ports, logic_cells = netlist(args.logic_netlist, args.top)
    compare_ports("netlist", netlist_ports, lef, failures)
    compare_ports("netlist without physical cells", logic_ports, lef, failures)
    for corner, pins in views.items():
        compare_ports(f"{corner} view", {name: direction for name, (direction, _) in pins.items()}, lef, failures)
    if args.spef:
        print("views: reading the SPEF's ports", flush=True)
        compare_ports("SPEF", spef_ports(args.spef), lef, failures)
    if len(failures) == before:
        checked.append(f"the same {len(lef)} signal pins, bus widths included, in the LEF, both netlists, "
                       f"{'the SPEF ' if args.spef else ''}and each timing view")

    # Physical-only cells are the whole difference between the netlists
    missing = [name for name in logic_cells if cells.get(name, (None,))[0] != logic_cells[name][0]]
    wired = [name for name in set(cells) - set(logic_cells) if cells[name][1]]
    if missing:
        failures.append(f"{len(missing)} cells of the netlist without physical cells are not in the netlist, such as {missing[0]}")
    if wired:
        failures.append(f"{len(wired)} cells left out of the netlist without physical cells are connected, such as {wired[0]}")
    checked.append(f"{len(cells) - len(logic_cells)} unconnected physical-only cells are all that the "
                   f"{len(logic_cells)}-cell netlist leaves out")

    # Each mode's constraints name only real ports and time every data port
    inputs = {name for name, direction in lef.items() if direction == "input"}
    outputs = {name for name, direction in lef.items() if direction == "output"}
    for mode, path in modes.items():
        named, unknown, delayed_in, delayed_out, clocks, outside = sdc_ports(path, set(lef))
        if unknown:
            failures.append(f"the {mode} SDC names {len(unknown)} ports that the LEF lacks, such as {sorted(unknown)[:3]}")
        if outside:
            failures.append(f"the {mode} SDC leans on other files or the sign-off helper: {outside[0]}")
        bare_in = sorted(inputs - delayed_in - clocks - set(args.untimed))
        bare_out = sorted(outputs - delayed_out)
        if bare_in:
            failures.append(f"the {mode} SDC gives {len(bare_in)} inputs no delay, such as {bare_in[:3]}")
        if bare_out:
            failures.append(f"the {mode} SDC gives {len(bare_out)} outputs no delay, such as {bare_out[:3]}")
        if not clocks:
            failures.append(f"the {mode} SDC creates no clock on a port")
        if not (unknown or outside or bare_in or bare_out or not clocks):
            exempt = " ".join(sorted(clocks) + sorted(args.untimed))
            checked.append(f"{mode} SDC: {len(named)} ports, all in the LEF, and a delay at every port but {exempt}")

    # Clock-to-output must fall from SS to FF on every registered output
    outputs_timed = sorted(name for name, (_, delay) in views["ss"].items() if delay is not None)
    if not outputs_timed:
        failures.append("no output has a clock-to-output arc")
    for slow, fast in zip(CORNERS, CORNERS[1:]):
        wrong = [name for name in outputs_timed
                 if views[fast].get(name, (None, None))[1] is None or views[fast][name][1] >= views[slow][name][1]]
        if wrong:
            failures.append(f"{len(wrong)} outputs are not faster at {fast} than at {slow}, such as {wrong[0]}")
    for corner in CORNERS:
        delays = [views[corner][name][1] for name in outputs_timed if views[corner].get(name, (None, None))[1] is not None]
        if delays:
            checked.append(f"{corner}: clock-to-output of {len(delays)} outputs, median {statistics.median(delays):.1f} ps")

    # The views alone must time as the layout does with the project's constraints
    if args.layout:
        compare_timing(args, modes, logic_ports, logic_cells, failures, checked)
    else:
        print("views: timing not compared, since no layout was given")
    exit_with("views", failures, checked)


if __name__ == "__main__":
    main()
