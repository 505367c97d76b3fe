# Spare cell report on hand-written tables

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spare_cells.py"
CASES = ROOT / "tests" / "cases" / "spare_cells"


def report(case, tmp_path):
    out = tmp_path / f"{case}.rpt"
    command = [sys.executable, str(SCRIPT), "--table", str(CASES / f"{case}.txt"), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout + result.stderr)
    return result, out.read_text() if out.exists() else ""


def test_passes_when_every_unit_is_within_reach(tmp_path):
    result, text = report("good", tmp_path)
    assert result.returncode == 0
    assert "PASS every unit within the limit" in text

    # The used inverter of the south region counts apart from the free ones
    assert "INVx1                    2     1 (1)         3" in text
    assert "SDFHx1@hclk              0         1         1" in text
    assert "g_slice.u_lane                             3    40.0  INVx1" in text


def test_fails_on_a_register_beyond_the_limit(tmp_path):
    result, text = report("far", tmp_path)
    assert result.returncode != 0
    assert "is 50.0 um from the nearest free INVx1, over 45 um" in text
    assert "has no free" not in text


def test_fails_on_a_region_without_a_planned_type(tmp_path):
    result, text = report("missing", tmp_path)
    assert result.returncode != 0
    assert "FAIL the south region has no free NAND2xp5" in text


def test_fails_on_a_line_it_cannot_read(tmp_path):
    result, _ = report("unreadable", tmp_path)
    assert result.returncode != 0
    assert "cannot read the line" in result.stdout


def test_fails_without_a_table(tmp_path):
    out = tmp_path / "none.rpt"
    command = [sys.executable, str(SCRIPT), "--table", str(tmp_path / "none.txt"), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0
    assert not out.exists()
