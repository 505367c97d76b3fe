#!/usr/bin/env python3
"""ECO route check"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from def_nets import DefNets  # noqa: E402


def read_changed(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:5] != ["net", "change", "tie", "added", "removed"]:
        raise ValueError(f"{path}: header is not 'net change tie added removed'")
    changed = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("new", "gained", "lost", "moved"):
            raise ValueError(f"{path}: cannot read the line '{line}'")
        added = [] if fields[3] == "-" else fields[3].split(" ")
        removed = [] if fields[4] == "-" else fields[4].split(" ")
        changed[fields[0]] = (fields[1], added, removed)
    return changed


def pin_names(pins):
    return sorted(f"PIN/{pin}" if instance == "PIN" else f"{instance}/{pin}" for instance, pin in pins)


def check(base, edited, revision, changed, freed):
    """Return the faults and the table rows of the rerouted nets."""
    faults = []

    # Everything but the nets, placement and fill included, stays as the base has it
    if revision.head != base.head:
        faults.append("the text before NETS (cells, fill, pins, supplies, vias) differs from the base")
    if revision.tail != base.tail:
        faults.append("the text after NETS differs from the base")

    # The list names exactly the nets whose pins differ between the base and the edit
    for name in sorted(set(edited.order) | set(base.order)):
        in_base = name in base.entries
        in_edit = name in edited.entries
        before = pin_names(base.pins(name)) if in_base else []
        after = pin_names(edited.pins(name)) if in_edit else []
        if not in_edit:
            faults.append(f"net {name} of the base is missing from the edited layout")
        elif before != after or not in_base:
            if name not in changed:
                faults.append(f"net {name} changed its pins but is not listed")
                continue
            change, added, removed = changed[name]
            expected = "new" if not in_base else ("moved" if added and removed else "gained" if added else "lost")
            if change != expected or sorted(added) != sorted(set(after) - set(before)) \
                    or sorted(removed) != sorted(set(before) - set(after)):
                faults.append(f"net {name} is listed as {change} with other pins than the edit has")
        elif name in changed:
            faults.append(f"net {name} is listed as changed but has the base's pins")

    # Every held net is the base's byte for byte, and the rerouted nets keep the edit's pins
    rerouted = set(changed) | freed
    held = 0
    rows = []
    for name in revision.order:
        if name not in rerouted:
            if name not in base.entries or revision.text(name) != base.text(name):
                faults.append(f"held net {name} differs from the base")
            else:
                held += 1
            continue
        if name not in edited.entries or revision.pins(name) != edited.pins(name):
            faults.append(f"rerouted net {name} lost the edited layout's pins")
        old = base.routing(name) if name in base.entries else []
        new = revision.routing(name)
        kept = len(set(old) & set(new))
        change = changed[name][0] if name in changed else "freed"
        rows.append((name, change, len(revision.pins(name)), " ".join(base.layers(name)) if old else "-",
                     " ".join(revision.layers(name)) if new else "-", kept, len(old), len(new)))
    missing = sorted(set(base.order) - set(revision.order))
    if missing:
        faults.append(f"nets of the base missing from the revision: {missing[:5]}")
    return faults, held, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base's final layout")
    parser.add_argument("--edited", required=True, help="DEF with the ECO's connections and the base's wires")
    parser.add_argument("--revision", required=True, help="DEF of the routed revision")
    parser.add_argument("--changed", required=True, help="changed_nets.tsv")
    parser.add_argument("--freed", required=True, help="neighbours freed by the route, one a line")
    parser.add_argument("--out", required=True, help="report")
    args = parser.parse_args()

    print(f"eco route check: reading {args.base}, {args.edited} and {args.revision}")
    try:
        changed = read_changed(args.changed)
        freed = set(Path(args.freed).read_text().split())
        base = DefNets(args.base)
        edited = DefNets(args.edited)
        revision = DefNets(args.revision)
    except (OSError, ValueError) as error:
        print(f"eco route check: FAIL: {error}")
        return 1
    if not changed:
        print("eco route check: FAIL: no changed nets listed")
        return 1
    faults, held, rows = check(base, edited, revision, changed, freed)

    # Write the table of the rerouted nets
    lines = [f"base {args.base}", f"revision {args.revision}",
             f"changed nets {len(changed)}", f"freed neighbours {len(freed)}",
             f"nets rerouted {len(rows)}", f"held nets identical to the base {held}", "",
             f"{'net':40s} {'change':7s} {'pins':>4s}  {'base layers':28s} {'revision layers':28s} kept of base, now"]
    for name, change, pins, old_layers, new_layers, kept, old, new in sorted(rows):
        lines.append(f"{name:40s} {change:7s} {pins:4d}  {old_layers:28s} {new_layers:28s} {kept}/{old}, {new}")
    lines.append("")
    lines.append(f"faults {len(faults)}")
    lines.extend(f"  {fault}" for fault in faults)
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"eco route check: {len(rows)} nets rerouted ({len(changed)} changed, {len(freed)} freed), "
          f"{held} held nets identical to the base")
    if faults:
        for fault in faults[:20]:
            print(f"eco route check: FAIL: {fault}")
        return 1
    print(f"eco route check: PASS, report {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
