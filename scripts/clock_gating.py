#!/usr/bin/env python3
"""Clock gating table

Groups the registers of a layout by clock source and register name, from the
tables that scripts/clock_gating.tcl writes, and works out which groups of
enable registers pay for a clock gate at the workload's duty.
"""

import argparse
import collections
import csv
import math
import re
import sys

# Input of a feedback cell that pairs with each input in its first stage
PARTNERS = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1", "C1": "C2", "C2": "C1"}


def fail(message):
    print(f"clock gating: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    missing = [name for name in columns if name not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def group_name(register):
    """Return the register's RTL name without its bit index."""
    name = re.sub(r"\$.*$", "", register)
    return re.sub(r"\[\d+\]$", "", name)


def enable_duty(row):
    """Return the duty of the enable that a feedback cell selects with, or None.

    The register's own output enters a first-stage OR (OAI cells) or AND (AOI
    cells) with one other input. In an OAI cell that input loads the register
    when high, in an AOI cell when low.
    """
    master = row["feedback_master"]
    pin = row["feedback_pin"]
    if master == "-" or pin not in PARTNERS:
        return None
    duties = {}
    for item in row["input_activity"].split(","):
        name, _, value = item.partition("=")
        density, _, duty = value.partition("/")
        duties[name] = float(duty)
    partner = PARTNERS[pin]
    if partner not in duties:
        return None
    if master.startswith("OAI"):
        return duties[partner]
    if master.startswith("AOI"):
        return 1.0 - duties[partner]
    return None


def gate_cost(gates):
    """Fit a gate's own power, clock pin and enable logic, against its output duty."""
    points = []
    for row in gates:
        own = float(row["internal_w"]) + float(row["leaf_share_w"]) + float(row["enable_w"])
        points.append((float(row["clock_out_duty"]), own))
    if len(points) < 2:
        fail("too few clock gates to fit their cost")
    count = len(points)
    mean_duty = sum(duty for duty, _ in points) / count
    mean_power = sum(power for _, power in points) / count
    spread = sum((duty - mean_duty) ** 2 for duty, _ in points)
    slope = 0.0 if spread == 0 else sum((duty - mean_duty) * (power - mean_power) for duty, power in points) / spread
    base = mean_power - slope * mean_duty
    scatter = math.sqrt(sum((power - base - slope * duty) ** 2 for duty, power in points) / count)
    return base, slope, scatter


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--registers", required=True, help="register table of the workload")
    parser.add_argument("--gates", required=True, help="clock gate table of the workload")
    parser.add_argument("--idle-registers", help="register table of the idle activity")
    parser.add_argument("--report", required=True)
    parser.add_argument("--minimum-width", type=int, default=1)
    args = parser.parse_args()

    columns = ["register", "source", "clock_internal_w", "leaf_share_w", "feedback", "feedback_master",
               "feedback_w", "feedback_pin", "input_activity"]
    registers = read_table(args.registers, columns)
    gates = read_table(args.gates, ["gate", "sinks", "internal_w", "leaf_share_w", "enable_w", "clock_out_duty"])
    idle = {}
    if args.idle_registers:
        idle = {row["register"]: row for row in read_table(args.idle_registers, columns)}
        if set(idle) != {row["register"] for row in registers}:
            fail("the idle table lists other registers than the workload table")
    print(f"clock gating: {len(registers)} registers, {len(gates)} gates")

    # Fit the gate's cost
    # A group pays when it saves more than the scatter of the gates' own cost
    base, slope, scatter = gate_cost(gates)
    print(f"clock gating: a gate costs {base * 1e6:.2f} uW + {slope * 1e6:.2f} uW times its duty, "
          f"scatter {scatter * 1e6:.2f} uW")

    # Group the registers on a free-running clock
    sources = collections.Counter()
    groups = collections.OrderedDict()
    for row in registers:
        source = row["source"]
        sources["gated" if source not in ("clk", "hclk") else source] += 1
        if source not in ("clk", "hclk"):
            continue
        name = group_name(row["register"])
        group = groups.setdefault((source, name), {"rows": [], "duties": [], "idle": []})
        group["rows"].append(row)
        duty = enable_duty(row)
        if duty is not None:
            group["duties"].append(duty)
        if idle:
            idle_duty = enable_duty(idle[row["register"]])
            if idle_duty is not None:
                group["idle"].append(idle_duty)

    lines = []
    total_saving = 0.0
    gated_registers = 0
    removed_cells = 0
    for (source, name), group in sorted(groups.items(), key=lambda item: -len(item[1]["rows"])):
        rows = group["rows"]
        width = len(rows)
        clock_power = sum(float(row["clock_internal_w"]) + float(row["leaf_share_w"]) for row in rows)
        feedback = [row for row in rows if row["feedback"] != "-"]
        feedback_power = sum(float(row["feedback_w"]) for row in feedback)
        duty = None
        if group["duties"]:
            duty = sorted(group["duties"])[len(group["duties"]) // 2]
        idle_duty = sorted(group["idle"])[len(group["idle"]) // 2] if group["idle"] else None
        if duty is None:
            verdict = "no enable"
            saving = 0.0
            minimum = None
        else:
            per_register = (1.0 - duty) * clock_power / width + feedback_power / width
            cost = base + slope * duty
            minimum = math.inf if per_register <= 0 else math.floor((cost + scatter) / per_register) + 1
            saving = width * per_register - cost
            verdict = "pays" if width >= minimum else "below"
        if verdict == "pays":
            total_saving += saving
            gated_registers += width
            removed_cells += len(feedback)
        lines.append((source, name, width, duty, idle_duty, clock_power, len(feedback), feedback_power, minimum,
                      saving, verdict))

    with open(args.report, "w") as report:
        report.write(f"registers {len(registers)}: gated {sources['gated']}, free clk {sources['clk']}, "
                     f"free hclk {sources['hclk']}\n")
        report.write(f"gate cost {base * 1e6:.3f} uW + {slope * 1e6:.3f} uW x duty, scatter {scatter * 1e6:.3f} uW\n")
        report.write("source\tgroup\twidth\tduty\tidle_duty\tclock_uw\tfeedback_cells\tfeedback_uw\tsmallest\t"
                     "saving_uw\tverdict\n")
        for source, name, width, duty, idle_duty, clock_power, cells, feedback_power, minimum, saving, verdict in lines:
            if width < args.minimum_width:
                continue
            report.write("\t".join([
                source, name, str(width),
                "-" if duty is None else f"{duty:.3f}",
                "-" if idle_duty is None else f"{idle_duty:.3f}",
                f"{clock_power * 1e6:.1f}", str(cells), f"{feedback_power * 1e6:.1f}",
                "-" if minimum is None else str(minimum),
                f"{saving * 1e6:.1f}", verdict]) + "\n")
        report.write(f"paying groups: {gated_registers} registers, {removed_cells} feedback cells, "
                     f"saving {total_saving * 1e3:.3f} mW\n")
    print(f"clock gating: groups that pay hold {gated_registers} registers and save {total_saving * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
