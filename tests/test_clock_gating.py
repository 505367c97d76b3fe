# Clock gating table on written register and gate tables

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_gating.py"
CASES = ROOT / "tests" / "cases" / "clock_gating"


def run(tmp_path, gates="gates.tsv"):
    report = tmp_path / "clock_gating.rpt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--registers", str(CASES / "registers.tsv"),
                             "--gates", str(CASES / gates), "--report", str(report)],
                            capture_output=True, text=True)
    return result, report


def rows(report):
    lines = report.read_text().splitlines()
    header = lines[2].split("\t")
    return {line.split("\t")[1]: dict(zip(header, line.split("\t"))) for line in lines[3:-1]}


def test_groups_and_verdicts(tmp_path):
    result, report = run(tmp_path)
    assert result.returncode == 0, result.stderr
    table = rows(report)
    # A gate costs 2.9 uW at a duty of 0.1, and a slot bit saves 0.9 x 1.5 uW and its feedback cell
    slot = table["u_drain.slot[0]"]
    assert slot["width"] == "8"
    assert slot["duty"] == "0.100"
    assert slot["smallest"] == "3"
    assert slot["verdict"] == "pays"
    assert abs(float(slot["saving_uw"]) - (8 * (0.9 * 1.5 + 0.002) - 2.9)) < 0.05
    # An AOI feedback cell loads when its partner input is low
    flag = table["u_cdc.flag"]
    assert flag["duty"] == "0.100"
    assert flag["verdict"] == "below"
    assert table["g_slice[0].u_lane.u_add.s1_a"]["verdict"] == "no enable"
    assert "u_xbar_l2b.entry_op" not in table
    assert "registers 15: gated 1, free clk 14" in report.read_text()


def test_missing_column_fails(tmp_path):
    result, report = run(tmp_path, gates="gates_bad.tsv")
    assert result.returncode == 1
    assert "lacks the columns" in result.stderr
    assert not report.exists()
