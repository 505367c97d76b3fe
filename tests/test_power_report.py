# Power report on a hand-written session log

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_report.py"
CASES = ROOT / "tests" / "cases" / "power_report"


def report(log, tmp_path, window=CASES / "window.txt"):
    out = tmp_path / "power.rpt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--log", str(log), "--window", str(window),
                             "--limits", str(CASES / "limits.toml"), "--out", str(out)],
                            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout + result.stderr)
    return result, out


def figure(text, label):
    for line in text.splitlines():
        cells = re.split(r"\s{2,}", line.strip())
        if cells[0] == label:
            return cells[1:]
    raise AssertionError(f"no line '{label}'")


def edited(tmp_path, old, new):
    text = (CASES / "session.log").read_text()
    assert old in text
    path = tmp_path / "session.log"
    path.write_text(text.replace(old, new))
    return path


def test_macros_take_their_specified_power(tmp_path):
    result, out = report(CASES / "session.log", tmp_path)
    assert result.returncode == 0
    text = out.read_text()
    assert "activity     idle, 2000 clk cycles from 390.991 to 2192.791 ns" in text
    assert figure(text, "pins annotated by the simulation") == ["1,200"]
    assert figure(text, "pins left to propagation") == ["300"]
    assert figure(text, "registers, clock") == ["40", "0"]
    assert figure(text, "registers, vcd") == ["20", "60"]
    assert figure(text, "gates, vcd") == ["1", "3"]
    assert figure(text, "Clock") == ["1.000", "2.000", "0.000", "3.000"]
    assert figure(text, "total") == ["16.520"]
    assert figure(text, "macros") == ["6.510"]
    assert figure(text, "standard cells and clock") == ["10.010"]
    assert figure(text, "clock network") == ["3.000"]
    assert figure(text, "sequential") == ["5.005"]


@pytest.mark.parametrize("old, new, message", [
    ("Clock                1.000000e-03", "Clock                n/a", "cannot read the power line 'Clock"),
    ("vcd          1200\n", "", "the simulation annotated no pin"),
    ("vcd          1200", "vcd          twelve", "cannot read the annotation line"),
    ("power: end macros\n", "", "the macros block does not end"),
    ("power: macro master fakeregfile_64x64 1\n", "", "3 macros reported, 2 counted by master"),
    ("power: clock pins register vcd toggling 20", "power: clock pins register vcd toggling twenty",
     "cannot read the line 'clock pins register vcd toggling twenty'"),
    ("power: macro master fakeregfile_64x64 1", "power: macro master fakeregfile_32x64 1", "gives no power for fakeregfile_32x64"),
    ("Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%\n", "", "lacks Pad"),
])
def test_bad_session_fails(tmp_path, old, new, message):
    result, out = report(edited(tmp_path, old, new), tmp_path)
    assert result.returncode != 0
    assert message in result.stderr
    assert not out.exists()


def test_missing_inputs_fail(tmp_path):
    result, _ = report(CASES / "none.log", tmp_path)
    assert result.returncode != 0
    assert "no session log" in result.stderr
    result, _ = report(CASES / "session.log", tmp_path, window=CASES / "none.txt")
    assert result.returncode != 0
    assert "no window file" in result.stderr
