#!/usr/bin/env python3
# Keep only some nets of a DEF

import argparse
import re
import sys


def read_names(path):
    names = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines[1:]:
        field = line.split("\t")[0].strip()
        if field:
            names.add(field)
    return names


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="table whose first column names the nets, after a header line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    keep = read_names(args.nets)
    if not keep:
        sys.exit(f"def nets: FAIL: {args.nets} names no net")

    # Copy everything but the NETS section, and of that only the nets named
    found = set()
    kept = []
    with open(args.def_path) as source:
        text = source.read()
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"def nets: FAIL: no NETS section in {args.def_path}")
    section = text[start.end():end]
    for entry in re.split(r"(?m)^(?=\s*- )", section):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        if name in keep:
            found.add(name)
            kept.append(entry.rstrip("\n"))
    missing = keep - found
    if missing:
        sys.exit(f"def nets: FAIL: {len(missing)} nets are not in the DEF, such as {sorted(missing)[0]}")
    with open(args.out, "w") as out:
        out.write(text[:start.start()])
        out.write(f"NETS {len(kept)} ;\n")
        out.write("\n".join(kept) + "\n")
        out.write(text[end + 1:])
    print(f"def nets: kept {len(kept)} nets of {args.def_path} in {args.out}")


if __name__ == "__main__":
    main()
