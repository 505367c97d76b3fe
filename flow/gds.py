#!/usr/bin/env python3
"""GDS merge"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def setup_value(text, name):
    found = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)$", text, re.M)
    if not found:
        sys.exit(f"gds: no '{name}' in the technology set-up")
    return found.group(1).strip("{}").split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--setup", required=True, type=Path, help="setup.tcl of the technology set-up")
    parser.add_argument("--top", default="sru")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    setup = args.setup.read_text()
    kit = Path(setup_value(setup, "kit_dir")[0])
    lefs = setup_value(setup, "tech_lef") + setup_value(setup, "cell_lefs") + setup_value(setup, "macro_lefs")
    macros = setup_value(setup, "macro_masters")
    cell_gds = sorted(str(path) for path in (kit / "gds").glob("asap7sc7p5t_28_*_220121a.gds") if "SRAM" not in path.name)
    if len(cell_gds) < 3:
        sys.exit(f"gds: expected the R, L and SL cell layouts in {kit / 'gds'}")

    # Take the platform's layer map and reader settings, with the LEF files named in full
    # because the technology file counts its own LEF path from the DEF's folder.
    technology = db.Technology()
    technology.load(str(kit / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = cell_gds
    options.lefdef_config = lefdef

    # Read the routed DEF; cells come from the kit's GDS by their FOREIGN names
    print(f"gds: reading {args.def_file} with {len(lefs)} LEF and {len(cell_gds)} GDS files")
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Drop library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Check that every cell but the macros has a layout
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).bbox().empty()})
    unexpected = [name for name in empty if not any(name.startswith(macro) for macro in macros)]
    if unexpected:
        sys.exit(f"gds: cells without layout: {' '.join(unexpected[:10])}")
    print(f"gds: {len(list(top.each_child_cell()))} masters, {len(empty)} without layout ({' '.join(empty)})")

    # The macros have no layout in the kit, so they stay empty cells with their outline from the LEF
    layers = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()})
    print(f"gds: {len(layers)} layers, pins on datatype 251: "
          f"{sorted(layer for layer, datatype in layers if datatype == 251)}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(str(args.out), save)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
