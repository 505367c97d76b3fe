#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""

import argparse
import json
import sys
from pathlib import Path


def moved(name, folder):
    return f"{folder}/{name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True, help="the base's design.json")
    parser.add_argument("--folder", required=True, help="the copy, as a path from the project's root")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    folder = args.folder.rstrip("/")

    # Point the sources, the bench and the model at the copy
    design["files"] = [moved(name, folder) for name in design["files"]]
    design["inc"] = [moved(name, folder) for name in design["inc"] or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name, folder) for name in bench[key] or []]
    if design.get("model"):
        design["model"] = moved(design["model"], folder)

    # Refuse a description that names a file the copy lacks
    named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
    if design.get("model"):
        named.append(design["model"])
    missing = [name for name in named if not Path(name).exists()]
    if missing:
        print(f"revision design: FAIL: the copy lacks {', '.join(missing)}", file=sys.stderr)
        sys.exit(1)

    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"revision design: {args.out} lists {len(design['files'])} RTL files and "
          f"{len(bench['files'])} bench files under {folder}")


if __name__ == "__main__":
    main()
