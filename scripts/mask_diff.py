#!/usr/bin/env python3
"""Mask comparison of two GDS files"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


def layer_names(technology):
    """Mask names by (layer, datatype) from a KLayout technology file's layer map."""
    names = {}
    if technology:
        text = Path(technology).read_text()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names[(int(layer), int(datatype))] = name
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def texts(cell, index):
    if index is None:
        return set()
    return {(shape.text_string, shape.text_pos.x, shape.text_pos.y)
            for shape in cell.shapes(index).each(db.Shapes.STexts)}


def placement_key(inst):
    trans = inst.trans
    return (inst.cell.name, trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y,
            inst.na, inst.nb, inst.a.x, inst.a.y, inst.b.x, inst.b.y)


def placement_changes(base_top, revision_top):
    """The placements found in one top cell and not the other, each with its layout and bounding box."""
    counts = Counter(placement_key(inst) for inst in base_top.each_inst())
    counts.subtract(placement_key(inst) for inst in revision_top.each_inst())
    changes = []
    for top, sign in ((base_top, 1), (revision_top, -1)):
        for inst in top.each_inst():
            key = placement_key(inst)
            if counts[key] * sign > 0:
                changes.append((top.layout(), inst))
    return changes


def own_region(cell, index):
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def flat_region(cell, index, area):
    """The cell's shapes on one layer, flattened within an area."""
    if index is None:
        return db.Region()
    iterator = cell.begin_shapes_rec(index)
    iterator.region = area
    return db.Region(iterator) & area


def cell_shapes(layout, index, top):
    """Each cell's own shapes on one layer by cell name, to find a cell drawn differently."""
    if index is None:
        return {}
    return {cell.name: db.Region(cell.shapes(index)) for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty()}


def compare(base_path, revision_path, top_name, names):
    """Compare two layouts mask by mask; return rows (layer, datatype, name, changed, detail).

    Only the areas where the top cell's own shapes or placements differ are flattened and compared,
    so a via placed where the base had the same metal counts as no change."""
    base_layout, base_top, base_layers = read(base_path, top_name)
    revision_layout, revision_top, revision_layers = read(revision_path, top_name)
    if abs(base_layout.dbu - revision_layout.dbu) > 1e-12:
        raise ValueError(f"database units differ: {base_layout.dbu} and {revision_layout.dbu}")
    dbu = base_layout.dbu
    moved = placement_changes(base_top, revision_top)

    rows = []
    for key in sorted(set(base_layers) | set(revision_layers)):
        base_index = base_layers.get(key)
        revision_index = revision_layers.get(key)
        notes = []
        if base_index is None:
            notes.append("only in the revision")
        elif revision_index is None:
            notes.append("only in the base")

        # Find where the layer may differ: its own shapes, placements, and cells drawn otherwise
        area = own_region(base_top, base_index) ^ own_region(revision_top, revision_index)
        placed = 0
        for layout, inst in moved:
            index = base_index if layout is base_layout else revision_index
            if index is not None and not inst.cell.bbox(index).empty():
                area.insert(inst.bbox(index))
                placed += 1
        base_cells = cell_shapes(base_layout, base_index, base_top)
        revision_cells = cell_shapes(revision_layout, revision_index, revision_top)
        redrawn = sorted(name for name in set(base_cells) | set(revision_cells)
                         if name not in base_cells or name not in revision_cells
                         or not (base_cells[name] ^ revision_cells[name]).is_empty())
        if redrawn:
            area = db.Region(base_top.bbox()) + db.Region(revision_top.bbox())

        # Compare the merged metal there
        changed = bool(notes)
        if not area.is_empty():
            area.merge()
            difference = flat_region(base_top, base_index, area) ^ flat_region(revision_top, revision_index, area)
            if difference.is_empty():
                notes.append("drawn otherwise, same area")
            else:
                changed = True
                notes.append(f"{difference.area() * dbu * dbu:.3f} um2 differ")
            if placed:
                notes.append(f"{placed} placements differ")
            if redrawn:
                notes.append(f"cells drawn otherwise: {' '.join(redrawn[:5])}")
        labels = len(texts(base_top, base_index) ^ texts(revision_top, revision_index))
        if labels:
            changed = True
            notes.append(f"{labels} labels differ")
        rows.append((key[0], key[1], names.get(key, ""), changed, "; ".join(notes)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, type=Path)
    parser.add_argument("--revision", required=True, type=Path)
    parser.add_argument("--top", default="sru")
    parser.add_argument("--technology", help="KLayout technology file whose layer map names the masks")
    parser.add_argument("--keep", default="", help="masks that must not change, by name, separated by commas")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    names = layer_names(args.technology)
    print(f"masks: comparing {args.base} with {args.revision}")
    try:
        rows = compare(args.base, args.revision, args.top, names)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"masks: FAIL: {error}")
        return 1
    if not rows:
        print("masks: FAIL: the layouts have no layers")
        return 1

    changed = [row for row in rows if row[3]]
    kept = [row for row in rows if not row[3]]
    label = lambda row: row[2] or f"{row[0]}/{row[1]}"  # noqa: E731
    lines = [f"base {args.base}", f"revision {args.revision}",
             f"changed {len(changed)}: {' '.join(label(row) for row in changed) or '-'}",
             f"identical {len(kept)}: {' '.join(label(row) for row in kept) or '-'}", "",
             f"{'mask':10s} {'layer':>9s}  {'status':9s} detail"]
    for layer, datatype, name, is_changed, detail in rows:
        lines.append(f"{name or '-':10s} {f'{layer}/{datatype}':>9s}  {'changed' if is_changed else 'identical':9s} "
                     f"{detail}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"masks: {len(changed)} changed ({' '.join(label(row) for row in changed) or 'none'}), "
          f"{len(kept)} identical")

    required = [name for name in args.keep.split(",") if name]
    known = {label(row) for row in rows}
    missing = [name for name in required if name not in known]
    broken = [label(row) for row in changed if label(row) in required]
    if missing:
        print(f"masks: FAIL: no such mask in either layout: {' '.join(missing)}")
        return 1
    if broken:
        print(f"masks: FAIL: masks changed that must stay as they are: {' '.join(broken)}")
        return 1
    print(f"masks: report {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
