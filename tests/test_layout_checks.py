# Own layout checks on hand-written reports

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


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


@pytest.mark.parametrize("views, status", [
    (["block_ss.lib", "block_tt.lib", "block_ff.lib"], 0),
    (["block_ss.lib", "block_ff.lib", "block_tt.lib"], 1),
    (["block_ss.lib", "block_tt_renamed.lib", "block_ff.lib"], 1),
])
def test_view_check(views, status):
    folder = CASES / "views"
    result = run("check_views.py", "--lef", folder / "block.lef", *(folder / view for view in views))
    assert result.returncode == status, result.stdout + result.stderr
