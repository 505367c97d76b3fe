# Own layout checks on hand-written reports

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(script, *arguments, env=None):
    command = [sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=env)


@pytest.mark.parametrize("log, slack, pending, status", [
    ("clean.log", "met.rpt", "pending_empty", 0),
    ("dirty.log", "met.rpt", "pending_empty", 1),
    ("dirty.log", "met.rpt", "pending_routing", 0),
    ("clean.log", "hold_miss.rpt", "pending_routing", 1),
])
def test_route_check(log, slack, pending, status):
    folder = CASES / "route"
    result = run("check_route.py", "--pending", folder / pending, folder / log, folder / slack)
    assert result.returncode == status, result.stdout + result.stderr


def test_route_check_needs_the_count():
    folder = CASES / "route"
    result = run("check_route.py", "--pending", folder / "pending_empty", folder / "met.rpt", folder / "met.rpt")
    assert result.returncode != 0
    assert "no router violation count" in result.stderr


@pytest.mark.parametrize("report, extracted, status", [
    ("extracted.rpt", True, 0),
    ("estimated.rpt", False, 0),
    ("estimated.rpt", True, 1),
    ("late.rpt", True, 1),
])
def test_clock_tree_check(report, extracted, status):
    arguments = ["--extracted"] if extracted else []
    result = run("clock_tree.py", *arguments, CASES / "clock" / report)
    assert result.returncode == status, result.stdout + result.stderr


@pytest.mark.parametrize("report, message", [
    ("unloaded.rpt", "1 clock buffers or inverters drive no pin: clkbuf_6_0__f_clk (BUFx4_ASAP7_75t_R)"),
    ("miscounted.rpt", "counts 2 unloaded clock buffers but lists 1"),
    ("unsectioned.rpt", "no count of unloaded clock buffers"),
])
def test_clock_tree_check_finds_unloaded_buffers(report, message):
    result = run("clock_tree.py", "--extracted", CASES / "clock" / report)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


def test_clock_tree_check_passes_a_loaded_tree():
    result = run("clock_tree.py", "--extracted", CASES / "clock" / "extracted.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "every clock buffer and inverter drives a pin" in result.stdout, result.stdout


VIEWS = CASES / "views"


def view_check(folder, libs=("block_ss.lib", "block_tt.lib", "block_ff.lib"), timing=(), env=None):
    return run("check_views.py", "--top", "block", "--lef", folder / "block.lef",
               "--netlist", folder / "block.v", "--logic-netlist", folder / "block_logic.v",
               "--sdc", f"func={folder / 'block_func.sdc'}", "--sdc", f"shift={folder / 'block_shift.sdc'}",
               "--spef", folder / "block.spef", *timing, *(folder / lib for lib in libs), env=env)


@pytest.mark.parametrize("views, status", [
    (["block_ss.lib", "block_tt.lib", "block_ff.lib"], 0),
    (["block_ss.lib", "block_ff.lib", "block_tt.lib"], 1),
    (["block_ss.lib", "block_tt_renamed.lib", "block_ff.lib"], 1),
])
def test_view_check(views, status):
    result = view_check(VIEWS, views)
    assert result.returncode == status, result.stdout + result.stderr


# Each edit takes a pin or a delay out of one view of a copy of the set
BROKEN_VIEWS = {
    "lef": ("block.lef", r"^  PIN a\[1\]\n.*?^  END a\[1\]\n", "", "the netlist has 1 pins that the LEF lacks"),
    "netlist": ("block.v", r"^ input d;\n", "", "the netlist lacks 1 of the LEF's pins"),
    "bus": ("block_logic.v", r"\[1:0\] a;", "[0:0] a;",
            "the netlist without physical cells gives buses other widths than the LEF: a 1 against 2"),
    "liberty": ("block_tt.lib", r'^      pin\("a\[0\]"\).*?^      \}\n', "", "the tt view lacks 1 of the LEF's pins"),
    "spef": ("block.spef", r"^\*4 I\n", "", "the SPEF lacks 1 of the LEF's pins"),
    "sdc": ("block_shift.sdc", r"^set_input_delay [^\n]*\{d\}\]\n", "", "the shift SDC gives 1 inputs no delay"),
}


def copy_views(folder):
    for path in VIEWS.iterdir():
        (folder / path.name).write_text(path.read_text())


@pytest.mark.parametrize("view", BROKEN_VIEWS)
def test_view_check_finds_a_missing_pin(view, tmp_path):
    name, pattern, replacement, message = BROKEN_VIEWS[view]
    copy_views(tmp_path)
    text = (tmp_path / name).read_text()
    broken = re.sub(pattern, replacement, text, flags=re.M | re.S)
    assert broken != text, f"the {view} case no longer matches its edit"
    (tmp_path / name).write_text(broken)
    result = view_check(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


@pytest.mark.parametrize("line, message", [
    ("source /opt/helper/sdc.tcl", "leans on other files"),
    ("set_input_delay 1 -clock [get_clocks {clk}] [get_ports {e}]", "names 1 ports that the LEF lacks"),
])
def test_view_check_refuses_an_sdc_line(line, message, tmp_path):
    copy_views(tmp_path)
    with (tmp_path / "block_func.sdc").open("a") as handle:
        handle.write(line + "\n")
    result = view_check(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


def test_view_check_keeps_connected_cells(tmp_path):
    copy_views(tmp_path)
    logic = (tmp_path / "block_logic.v").read_text()
    (tmp_path / "block_logic.v").write_text(re.sub(r"^ INVx2.*?;\n", "", logic, flags=re.M | re.S))
    result = view_check(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cells left out of the netlist without physical cells are connected" in result.stdout, result.stdout


def stand_in_timer(folder, unannotated):
    """Put openroad and sta on the path as one script that prints equal slacks and the given unannotated drivers."""
    lines = []
    for corner in ("ss", "ff"):
        for side in ("max", "min"):
            lines += [f"view_timing: begin {corner} {side}", "Group    Slack", "clk    10.000", "view_timing: end"]
    lines += ["view_timing: begin annotation", f"Found {len(unannotated)} unannotated drivers.",
              *(f" {name}" for name in unannotated), "Found 0 partially unannotated drivers.", "view_timing: end"]
    (folder / "timing.txt").write_text("\n".join(lines) + "\n")
    programs = folder / "bin"
    programs.mkdir()
    for program in ("openroad", "sta"):
        (programs / program).write_text(f"#!/bin/sh\ncat {folder / 'timing.txt'}\n")
        (programs / program).chmod(0o755)
    (folder / "constraints").mkdir()
    for mode in ("func", "shift"):
        (folder / "constraints" / f"{mode}.sdc").write_text((folder / f"block_{mode}.sdc").read_text())
    timing = ["--layout", folder / "block.def", "--setup", folder / "setup.tcl", "--constraints", folder / "constraints",
              "--work", folder / "timing", "--jobs", "1"]
    return timing, {**os.environ, "PATH": f"{programs}:{os.environ['PATH']}"}


# A full adder whose carry drives nothing, in both netlists
UNLOADED_ADDER = " FAx1_ASAP7_75t_R _4_ (.A(d),\n    .B(a[0]),\n    .CI(a[1]),\n    .CON(_2_));\nendmodule"


@pytest.mark.parametrize("unannotated, status, message", [
    ([], 0, "func: the SPEF view leaves 0 drivers without parasitics on the view netlist, as on the layout"),
    (["_4_/CON", "_4_/SN"], 0, "func: none of them has a load: 2 cell outputs, such as ['_4_/CON', '_4_/SN']"),
    (["_4_/CON", "_3_/Y", "d"], 1, "func: 2 drivers with a load have no parasitics in the SPEF view, such as ['_3_/Y', 'd']"),
    (["_5_/Y"], 1, "func: the timer names 1 drivers without parasitics that the view netlist lacks"),
])
def test_view_check_sorts_unannotated_drivers(unannotated, status, message, tmp_path):
    copy_views(tmp_path)
    for name in ("block.v", "block_logic.v"):
        (tmp_path / name).write_text((tmp_path / name).read_text().replace("endmodule", UNLOADED_ADDER))
    timing, env = stand_in_timer(tmp_path, unannotated)
    result = view_check(tmp_path, timing=timing, env=env)
    assert result.returncode == status, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


@pytest.mark.parametrize("case, status, message", [
    ("held", 0, "fanout: passed"),
    ("wide", 1, "net4598 has 35 pins from rebuffer4615/Y (BUFx4_ASAP7_75t_L) and no reason to stay over 25"),
    ("missing", 1, "7_eco wrote no fan-out report"),
])
def test_fanout_table(case, status, message):
    result = run("fanout_table.py", "--flow-dir", CASES / "fanout" / case, "--stage", "7_eco")
    assert result.returncode == status, result.stdout + result.stderr
    assert message in result.stdout, result.stdout
