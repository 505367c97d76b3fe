#!/usr/bin/env python3
"""ECO route splice"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_nets import DefNets  # noqa: E402


def read_changed(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["net", "change"]:
        sys.exit(f"splice: {path} has no header line 'net change ...'")
    return {line.split("\t")[0]: line.split("\t")[1] for line in lines[1:] if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF with the edited connections and the old wires")
    parser.add_argument("--scratch", required=True, help="DEF of the route session, with only the rerouted nets regular")
    parser.add_argument("--changed", required=True, help="changed_nets.tsv")
    parser.add_argument("--freed", required=True, help="the neighbours that the route session freed, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = read_changed(args.changed)
    freed = set(Path(args.freed).read_text().split())
    print(f"splice: reading {args.edited} and {args.scratch}")
    edited = DefNets(args.edited)
    scratch = DefNets(args.scratch)

    # The route session writes every net's pins, but routing only for the nets that it left regular
    rerouted = set(changed) | freed
    routed = {name for name in scratch.order if scratch.routing(name)}
    if not routed <= rerouted:
        sys.exit(f"splice: FAIL: the route session routed nets that were to be held: {sorted(routed - rerouted)[:5]}")
    unrouted = sorted(name for name in rerouted if name not in routed and len(edited.pins(name)) > 1)
    if unrouted:
        sys.exit(f"splice: FAIL: the route session left changed nets without wire: {unrouted[:5]}")

    # Take each rerouted net whole from the route session, after checking its pins
    entries = {}
    for name in sorted(rerouted):
        if name not in edited.entries or name not in scratch.entries:
            sys.exit(f"splice: FAIL: net {name} is missing from {args.edited} or {args.scratch}")
        if scratch.pins(name) != edited.pins(name):
            sys.exit(f"splice: FAIL: net {name} has other pins in the route session than in the edited layout")
        entries[name] = scratch.entries[name]
    edited.write(args.out, entries)
    print(f"splice: {len(changed)} changed and {len(freed)} freed nets spliced into {args.out}")


if __name__ == "__main__":
    main()
