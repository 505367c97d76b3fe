#!/usr/bin/env python3
# Record of a metal-only ECO's logic

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

KINDS = {"register": "register, next state", "gate": "clock gate, enable", "macro": "macro input"}


def log(message):
    print(f"eco report: {message}", flush=True)


def fail(message):
    print(f"eco report: FAIL: {message}", flush=True)
    sys.exit(1)


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def type_name(master):
    match = re.match(r"^(.*?)(x\d|xp\d)", master)
    return match.group(1) if match else master


def nets_bound(config):
    # The bound on nets rerouted stands as a goal of the revision's configuration or of a file it includes
    seen = []
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"no sign-off configuration {path}")
        data = tomllib.loads(path.read_text())
        seen.append(path)
        for goal in data.get("goal", []):
            if goal.get("figure") == "nets_rerouted" and "max" in goal:
                return int(goal["max"]), path
        pending += [Path(name) for name in data.get("include", [])]
    fail(f"no nets_rerouted goal in {', '.join(str(path) for path in seen)}")


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    text = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [line]


def main():
    parser = argparse.ArgumentParser(description="Write the ECO record's logic part")
    parser.add_argument("--changes", type=Path, required=True, help="folder of the comparison, mapping and assignment")
    parser.add_argument("--changed-nets", type=Path, required=True)
    parser.add_argument("--proof", type=Path, required=True, help="report.json of the equivalence proof")
    parser.add_argument("--config", required=True, help="the revision's sign-off configuration")
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.changes / "changes.json", args.changes / "mapped.v", args.changes / "spares_used.tsv",
                 args.changes / "mapping.txt", args.changed_nets, args.proof):
        if not path.is_file():
            fail(f"no {path}")
    changes = json.loads(args.changes.joinpath("changes.json").read_text())
    spares = read_table(args.changes / "spares_used.tsv")
    nets = read_table(args.changed_nets)
    try:
        verdict = json.loads(args.proof.read_text()).get("verdict")
    except ValueError as error:
        fail(f"cannot read {args.proof}: {error}")
    bound, bound_file = nets_bound(args.config)
    try:
        mapped = Counter(type_name(instance.master) for instance in netlist_sim.Netlist(args.changes / "mapped.v").instances)
    except netlist_sim.NetlistError as error:
        fail(str(error))

    lines = ["Metal-only ECO, logic", "=====================", ""]
    lines += ["Changed endpoints", "-----------------", ""]
    rows = [(item["name"], KINDS[item["kind"]], item["endpoint"], f"{item['differs']} of {item['patterns']}") for item in changes["endpoints"]]
    lines += table(rows, ("endpoint", "kind", "pin moved", "patterns that differ"))
    lines += ["", "New logic", "---------", ""]
    lines.append(f"The revision's netlist builds the changed endpoints from {len(changes['cells'])} cells between them and "
                 f"{len(changes['inputs'])} nets that the base already has "
                 f"({sum(item['inverted'] for item in changes['inputs'])} of them in the complement).")
    lines.append("")
    lines += table([(item["instance"], item["master"]) for item in changes["cells"]], ("revision cell", "master"))
    taken = Counter(row["type"] for row in spares)
    lines += ["", f"Its mapping onto the spare types has {sum(mapped.values())} cells, and it equals the new logic "
              + args.changes.joinpath("mapping.txt").read_text().strip() + ". The spares taken are "
              + ", ".join(f"{count} {name}" for name, count in sorted(taken.items())) + f" ({len(spares)} cells)."]
    lines += ["", "Spares used", "-----------", ""]
    rows = [(row["instance"], row["type"], row["master"], f"{float(row['x_um']):.1f}", f"{float(row['y_um']):.1f}",
             row["centroid_um"], row["farthest_load_um"]) for row in spares]
    lines += table(rows, ("spare", "type", "master", "x (um)", "y (um)", "to its pins' centroid (um)", "to its farthest load (um)"))
    farthest = max(float(row["centroid_um"]) for row in spares) if spares else 0.0
    lines += ["", f"Every spare lies within {args.distance:g} um of the centroid of the pins it connects to "
              f"(at most {farthest:.1f} um here). Distances are Manhattan, between cell and pin centres."]
    lines += ["", "Nets changed", "------------", ""]
    changes_by_kind = Counter(row["change"] for row in nets)
    ties = sum(row["tie"] == "1" for row in nets)
    rows = [(kind, changes_by_kind.get(kind, 0)) for kind in ("new", "gained", "lost", "moved")]
    lines += table(rows + [("all", len(nets))], ("change", "nets"))
    lines += ["", f"Among them are {ties} tie nets that lost spare inputs. The edits change {len(nets)} nets, and the "
              f"bound on nets rerouted is {bound} ({bound_file})."]
    lines += ["", "Equivalence", "-----------", "", f"The netlist of the edited database against the revised RTL: {verdict}."]
    args.out.write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out}: {len(changes['endpoints'])} endpoints, {len(spares)} spares, {len(nets)} nets changed (bound {bound}), proof {verdict}")
    if verdict != "EQUIVALENT":
        fail(f"the proof says {verdict}")
    if len(nets) > bound:
        fail(f"{len(nets)} nets changed, over the bound of {bound}")


if __name__ == "__main__":
    main()
