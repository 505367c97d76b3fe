#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import fnmatch
import re
import sys
from pathlib import Path

PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]
STATEMENTS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")

# Cell instances: master, instance name and the text between the pin parentheses
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\)[ \t]*;[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def log(message):
    print(f"equivalence-netlist: {message}", flush=True)


def fail(message):
    print(f"equivalence-netlist: FAIL: {message}", flush=True)
    sys.exit(1)


def drop_output(text, name):
    # Take the port off the module header and keep its net as a wire
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\)\s*;", text, re.M | re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        fail(f"the module header has no port {name}")
    kept = ",\n    ".join(port for port in ports if port != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(rf"^([ \t]*)output([ \t]+(?:\[\d+:\d+\][ \t]*)?){re.escape(name)}[ \t]*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{name};", text)
    if count != 1:
        fail(f"found {count} output declarations of {name}, expected one")
    return text


def strip_physical(text, patterns):
    removed = {}

    def keep_or_drop(match):
        master = match.group(1)
        if master in STATEMENTS or not any(fnmatch.fnmatch(master, pattern) for pattern in patterns):
            return match.group(0)
        connected = [pin for pin, net in PIN.findall(match.group(3)) if net.strip()]
        if connected:
            fail(f"physical-only cell {match.group(2).strip()} ({master}) has connected pins {connected}")
        removed[master] = removed.get(master, 0) + 1
        return ""

    return INSTANCE.sub(keep_or_drop, text), removed


def break_gate(text):
    # Swap the first AND2 whose inputs are both nets and whose output is read
    # for the OR2 of the same drive and threshold
    readers = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in STATEMENTS:
            continue
        for pin, net in PIN.findall(match.group(3)):
            readers.setdefault(net.strip(), set()).add(match.group(2).strip())
    for match in INSTANCE.finditer(text):
        gate = re.fullmatch(r"AND2(x\w+_ASAP7_75t_\w+)", match.group(1))
        if not gate:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if any(re.fullmatch(r"\d*'[bh][01]+", pins.get(pin, "1'b0")) for pin in ("A", "B")):
            continue
        if len(readers.get(pins.get("Y"), ())) < 2:
            continue
        replacement = f"OR2{gate.group(1)}"
        log(f"break: {match.group(2).strip()} is now {replacement} instead of {match.group(1)}, driving {pins['Y']}")
        return text[:match.start(1)] + replacement + text[match.end(1):]
    fail("no AND2 gate with two driven inputs and a read output to break")


def main():
    parser = argparse.ArgumentParser(description="Copy a layout netlist for the equivalence check")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT", help="output to turn into an internal wire")
    parser.add_argument("--physical", action="append", default=None, metavar="PATTERN", help="masters of physical-only cells to remove")
    parser.add_argument("--break", dest="broken", action="store_true", help="swap one AND2 gate for an OR2 in the copy")
    args = parser.parse_args()

    # Read the netlist
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    text = args.netlist.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{args.netlist} holds {len(modules)} modules, expected one flat module")
    cells = sum(1 for match in INSTANCE.finditer(text) if match.group(1) not in STATEMENTS)
    log(f"{args.netlist}: module {modules[0]}, {cells} instances")

    # Remove fill, decap and tap cells
    text, removed = strip_physical(text, args.physical or PHYSICAL_CELLS)
    families = {}
    for master, count in removed.items():
        family = re.sub(r"(x\w+)?_ASAP7_75t_\w+$", "", master)
        families[family] = families.get(family, 0) + count
    summary = ", ".join(f"{count} {family}" for family, count in sorted(families.items())) or "none"
    log(f"physical-only cells removed: {summary}")

    # Turn the named outputs into wires
    for name in args.drop_output:
        text = drop_output(text, name)
        log(f"output {name} is now a wire")

    if args.broken:
        text = break_gate(text)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
