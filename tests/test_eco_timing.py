# Table of the ECO's changed paths against the base

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_timing"


def table(folder, out):
    command = [sys.executable, str(ROOT / "scripts" / "eco_timing.py"), "table", "--dir", str(folder), "--out", str(out)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def test_paths_that_meet_pass(tmp_path):
    result = table(CASES, tmp_path / "eco_timing.rpt")
    assert result.returncode == 0, result.stdout
    report = (tmp_path / "eco_timing.rpt").read_text()
    assert "ff     func  hold          1      +1.2      +1.2      +4.0  u_regs.data_error$_DFF_P_/D (eco_n0)" in report
    assert "misses 0" in report


def test_a_hold_miss_fails(tmp_path):
    folder = tmp_path / "cases"
    shutil.copytree(CASES, folder)
    path = folder / "revision_ff_shift.tsv"
    path.write_text(path.read_text().replace("\t1.2\t1.2\t", "\t-0.4\t-0.4\t"))
    result = table(folder, tmp_path / "eco_timing.rpt")
    assert result.returncode == 1
    assert "FAIL: hold ff shift u_regs.data_error$_DFF_P_/D -0.4 ps through eco_n0" in result.stdout


def test_a_missing_session_fails(tmp_path):
    folder = tmp_path / "cases"
    shutil.copytree(CASES, folder)
    (folder / "base_tt_func.tsv").unlink()
    result = table(folder, tmp_path / "eco_timing.rpt")
    assert result.returncode == 1
    assert "base_tt_func.tsv" in result.stdout


def test_endpoints_are_listed_once(tmp_path):
    out = tmp_path / "endpoints.txt"
    command = [sys.executable, str(ROOT / "scripts" / "eco_timing.py"), "endpoints", "--out", str(out),
               *map(str, sorted(CASES.glob("revision_*.tsv")))]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert out.read_text().splitlines() == ["max\tu_ingress.u_dropped_gate.u_icg/ENA",
                                            "max\tu_regs.data_error$_DFF_P_/D", "min\tu_regs.data_error$_DFF_P_/D"]
