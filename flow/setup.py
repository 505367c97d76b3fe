#!/usr/bin/env python3
"""Technology set-up"""

import argparse
import gzip
import re
import sys
from pathlib import Path

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]

# Metal tracks as offset and pitch in x and y; M2 repeats seven tracks a row
TRACKS = [
    ("M1", 0.009, 0.036, 0.009, 0.036),
    ("M3", 0.009, 0.036, 0.009, 0.036),
    ("M4", 0.009, 0.036, 0.012, 0.048),
    ("M5", 0.012, 0.048, 0.012, 0.048),
    ("M6", 0.012, 0.048, 0.016, 0.064),
    ("M7", 0.016, 0.064, 0.016, 0.064),
    ("M8", 0.116, 0.080, 0.116, 0.080),
    ("M9", 0.116, 0.080, 0.116, 0.080),
]
M2_ROW_TRACKS = [0.045, 0.081, 0.117, 0.153, 0.189, 0.225, 0.270]

# Cells that neither synthesis nor repair may pick, each with its reason
DONT_USE = [
    ("DFFHQx4_*", "Q output with no scan twin"),
    ("DFFLQ*", "falling edge, the design clocks on rising edges only"),
    ("SDFL*", "falling edge scan flop"),
    ("DHL*", "latch, the design has none"),
    ("DLL*", "latch, the design has none"),
    ("ICG*", "clock gates come only from the RTL wrapper"),
    ("*xp33_*", "too weak for the wire loads of this block"),
    ("*x1p*_*", "fractional drive with crowded pins"),
    ("TAPCELL*", "physical only"),
    ("FILLER*", "physical only"),
    ("DECAP*", "physical only"),
    ("HB*", "delay cells serve hold repair only, in the RVT drives of the hold list"),
]
# Scan flops are barred in synthesis only, since the scan swap brings them in later
SYNTH_ONLY_DONT_USE = [
    ("SDFH*", "scan flops are put in after the floorplan"),
]
# Hold buffers need the HB delay cells, which the rules above would bar
HOLD_CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2"]
CLOCK_BUFFERS = re.compile(r"^(BUFx(4|6f|8|10|12|12f|16f|24)|CKINVDCx\d+|INVx(4|5|6|8|11|13))_ASAP7_75t_(R|L)$")


def kit_libraries(kit, corner, flavour):
    folder = kit / "lib" / "NLDM"
    found = []
    for group in GROUPS:
        matches = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{CORNERS[corner]}_nldm_*.lib*"))
        # Use the oldest dated release: newer files exist for one corner only
        if not matches:
            sys.exit(f"setup: no {group} {flavour} library at {corner} in {folder}")
        found.append(matches[0])
    return found


def cell_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", handle.read(), re.M)


def zero_power(source, target, library):
    text = source.read_text()
    text, named = re.subn(r"^library\s*\(\s*\w+\s*\)", f"library({library})", text, count=1, flags=re.M)
    if named != 1:
        sys.exit(f"setup: no library name in {source}")
    blocks = 0

    # Zero every energy table and the leakage, keeping the timing as it is
    def zeroed(match):
        nonlocal blocks
        blocks += 1
        values = re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", "0", match.group(2))
        return match.group(1) + values

    text = re.sub(r"((?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*)(\([^)]*\))", zeroed, text)
    text, leaks = re.subn(r"(cell_leakage_power\s*:\s*)[-\d.eE+]+", r"\g<1>0", text)
    if blocks == 0 or leaks == 0:
        sys.exit(f"setup: found no power tables in {source}")
    target.write_text(text)
    return blocks


# The register files' M4 supply bars start 24 nm (128x64) and 72 nm (64x64) from
# their signal pins. M4 needs 72 nm between a wide bar and a minimum wire, and more
# at a wire's end, so wires that land on those pins break the spacing rules. The
# run-time copies start each bar at this x instead, inside the macro's M4
# obstruction, and change nothing else.
SUPPLY_BAR_START = 0.120


def shorten_bars(source, target):
    text = source.read_text()
    count = 0

    def moved(match):
        nonlocal count
        if float(match.group(2)) >= SUPPLY_BAR_START:
            return match.group(0)
        count += 1
        return f"{match.group(1)}{SUPPLY_BAR_START:.3f}{match.group(3)}"

    def supply_pin(match):
        body = re.sub(r"(RECT\s+)([\d.]+)(\s+[\d.]+\s+[\d.]+\s+[\d.]+\s*;)", moved, match.group(2))
        return match.group(1) + body + match.group(3)

    text = re.sub(r"(PIN\s+(?:VDD|VSS)\s*\n)(.*?)(END\s+(?:VDD|VSS))", supply_pin, text, flags=re.S)
    obstruction = re.search(r"LAYER M4 ;\s*RECT\s+([\d.]+)", text[text.rfind("OBS"):])
    if count == 0 or not obstruction or float(obstruction.group(1)) > SUPPLY_BAR_START:
        sys.exit(f"setup: {source} has no M4 supply bars to move inside an M4 obstruction")
    target.write_text(text)
    return count


def lef_layers(tech_lef):
    text = tech_lef.read_text()
    return re.findall(r"^LAYER\s+(M\d+)\s*$", text, re.M)


def rc_rules(rules, layer_index):
    """Resistance per um of the narrowest wire, and the rules' capacitance at the layer's pitch."""
    text = rules.read_text()
    block = re.search(rf"^Metal {layer_index} RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n([^\n]+)", text, re.M)
    if not block:
        sys.exit(f"setup: no resistance table for metal {layer_index} in {rules}")
    resistance = float(block.group(2).split()[3])
    return float(block.group(1)), resistance


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--fitted", type=Path, help="RC table fitted to extraction, used in place of the kit's")
    parser.add_argument("--fitted-clock", type=Path, help="RC table fitted to the clock nets' extraction")
    parser.add_argument("--fitted-trunk", type=Path, help="RC table fitted to the clock trunk's extraction")
    args = parser.parse_args()
    kit, out = args.kit, args.out
    (out / "lib").mkdir(parents=True, exist_ok=True)

    # Collect the libraries of each corner
    print("setup: collecting libraries")
    lines = ["# Generated by flow/setup.py from the installed kit", ""]
    lines.append(f"set kit_dir {kit}")
    libraries = {}
    for corner in CORNERS:
        libraries[corner] = [path for flavour in FLAVOURS for path in kit_libraries(kit, corner, flavour)]
        lines.append(f"set libs({corner}) {tcl_list(libraries[corner])}")

    # Copy the macro views with their power zeroed
    print("setup: zeroing macro power tables")
    # The views are typical only: each corner gets a copy under a library name of its own
    for corner in CORNERS:
        macro_libs = []
        for macro in MACROS:
            source = kit / "lib" / "NLDM" / f"{macro}.lib"
            target = out / "lib" / f"{macro}_{corner}.lib"
            blocks = zero_power(source, target, f"{macro}_{corner}")
            macro_libs.append(target.resolve())
        lines.append(f"set macro_libs({corner}) {tcl_list(macro_libs)}")
    print(f"setup:   {blocks} energy tables zeroed in each view")
    lines.append(f"set macro_masters {tcl_list(MACROS)}")

    # Name the physical views
    tech_lef = kit / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = [kit / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in FLAVOURS.values()]
    kit_macro_lefs = [kit / "lef" / f"{macro}.lef" for macro in MACROS]
    for path in [tech_lef, *cell_lefs, *kit_macro_lefs]:
        if not path.exists():
            sys.exit(f"setup: missing {path}")
    (out / "lef").mkdir(parents=True, exist_ok=True)
    macro_lefs = []
    for source in kit_macro_lefs:
        target = out / "lef" / source.name
        bars = shorten_bars(source, target)
        print(f"setup:   {bars} supply bars of {source.stem} now start at x = {SUPPLY_BAR_START} um")
        macro_lefs.append(target.resolve())
    lines.append(f"set tech_lef {tech_lef}")
    lines.append(f"set cell_lefs {tcl_list(cell_lefs)}")
    lines.append(f"set macro_lefs {tcl_list(macro_lefs)}")
    lines.append("set site asap7sc7p5t")
    lines.append("set tap_cell TAPCELL_ASAP7_75t_R")
    lines.append("set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}")
    fill = [f"{name}_ASAP7_75t_R" for name in ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]]
    lines.append(f"set fill_cells {tcl_list(fill)}")

    # Build the cell lists
    print("setup: building cell lists")
    every_cell = sorted({name for path in libraries["ss"] for name in cell_names(path)})
    patterns = [re.compile("^" + pattern.replace("*", ".*") + "$") for pattern, _ in DONT_USE]
    synth_patterns = patterns + [re.compile("^" + p.replace("*", ".*") + "$") for p, _ in SYNTH_ONLY_DONT_USE]
    hold = [f"{name}_ASAP7_75t_R" for name in HOLD_CELLS]
    dont_use = [cell for cell in every_cell if any(p.match(cell) for p in patterns) and cell not in hold]
    synth_dont_use = [cell for cell in every_cell if any(p.match(cell) for p in synth_patterns)]
    clock_cells = [cell for cell in every_cell if CLOCK_BUFFERS.match(cell)]
    missing = [cell for cell in hold if cell not in every_cell]
    if missing or not clock_cells:
        sys.exit(f"setup: cells missing from the libraries: {missing or 'clock buffers'}")
    lines.append(f"set dont_use {tcl_list(dont_use)}")
    lines.append(f"set synth_dont_use {tcl_list(synth_dont_use)}")
    lines.append(f"set clock_cells {tcl_list(clock_cells)}")
    lines.append(f"set hold_cells {tcl_list(hold)}")
    print(f"setup:   {len(every_cell)} cells, {len(dont_use)} barred in layout, {len(synth_dont_use)} in synthesis")
    print(f"setup:   {len(clock_cells)} clock cells, {len(hold)} hold cells")

    # Write the track plan
    track_lines = ["# Generated by flow/setup.py", ""]
    layers = lef_layers(tech_lef)
    for layer, x_offset, x_pitch, y_offset, y_pitch in TRACKS:
        if layer not in layers:
            sys.exit(f"setup: {layer} is not in {tech_lef}")
        track_lines.append(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} -y_offset {y_offset} -y_pitch {y_pitch}")
    for y_offset in M2_ROW_TRACKS:
        track_lines.append(f"make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset {y_offset} -y_pitch 0.270")
    (out / "tracks.tcl").write_text("\n".join(track_lines) + "\n")

    # Write the kit's RC table, and take the fitted one for the flow where it exists
    print("setup: writing the RC table")
    write_rc(kit, out)
    if args.fitted:
        (out / "rc.tcl").write_text(args.fitted.read_text())
        print(f"setup:   the flow estimates with {args.fitted}")

    # Price the clock nets with their own tables, or with the signal table where none is given
    for name, table in (("clock", args.fitted_clock), ("trunk", args.fitted_trunk)):
        table = table or out / "rc.tcl"
        (out / f"rc_{name}.tcl").write_text(table.read_text())
        print(f"setup:   the {name} nets are estimated with {table}")

    (out / "setup.tcl").write_text("\n".join(lines) + "\n")
    print(f"setup: wrote {out / 'setup.tcl'}")


def write_rc(kit, out):
    fitted = {}
    for match in re.finditer(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", (kit / "setRC.tcl").read_text()):
        fitted[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    vias = re.findall(r"set_layer_rc -via (V\d) -resistance (\S+)", (kit / "setRC.tcl").read_text())
    if len(fitted) < 7 or len(vias) < 8:
        sys.exit("setup: setRC.tcl has fewer layers than expected")
    rules = kit / "rcx_patterns.rules"
    rc_lines = ["# Generated by flow/setup.py: kOhm and fF per um", ""]
    table = {}
    for index in range(1, 10):
        layer = f"M{index}"
        width, rule_resistance = rc_rules(rules, index)
        if layer in fitted:
            resistance, capacitance = fitted[layer]
            source = f"platform fit; rules give {rule_resistance:.4g} at {width} um"
        else:
            # Power layers have no fit: take the rules' resistance and M7's capacitance
            resistance, capacitance = rule_resistance, fitted["M7"][1]
            source = "extraction rules"
        table[layer] = (resistance, capacitance)
        rc_lines.append(f"# {layer}: {source}")
        rc_lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    for via, resistance in vias:
        rc_lines.append(f"set_layer_rc -via {via} -resistance {resistance}")
    signal = [table[layer] for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]]
    clock = [table[layer] for layer in ["M5", "M6", "M7"]]
    mean = lambda values, item: sum(value[item] for value in values) / len(values)
    rc_lines.append("")
    rc_lines.append("# Signals use M2 to M7; the clock tree runs on M5 to M7")
    rc_lines.append(f"set_wire_rc -signal -resistance {mean(signal, 0):.6g} -capacitance {mean(signal, 1):.6g}")
    rc_lines.append(f"set_wire_rc -clock -resistance {mean(clock, 0):.6g} -capacitance {mean(clock, 1):.6g}")
    text = "\n".join(rc_lines) + "\n"
    (out / "rc_kit.tcl").write_text(text)
    (out / "rc.tcl").write_text(text)


if __name__ == "__main__":
    main()
