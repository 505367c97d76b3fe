# Verdicts of the project's own checks against signoff/pending

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import pending


def judge(tmp_path, monkeypatch, rows, failures):
    (tmp_path / "signoff").mkdir()
    (tmp_path / "signoff" / "pending").write_text(rows)
    monkeypatch.chdir(tmp_path)
    return pending.verdict("slvt_share", failures, ["instances"])


def test_failure_without_a_row_fails(tmp_path, monkeypatch, capsys):
    assert judge(tmp_path, monkeypatch, "", ["SLVT 26.1% of instances"]) == 1
    assert "slvt_share: FAIL SLVT 26.1% of instances" in capsys.readouterr().out


def test_row_that_quotes_the_failure_waives_it(tmp_path, monkeypatch, capsys):
    status = judge(tmp_path, monkeypatch, "slvt_share  SLVT 26.1% of instances after two attempts\n",
                   ["SLVT 26.1% of instances"])
    assert status == 0
    assert "slvt_share: pending, SLVT 26.1%" in capsys.readouterr().out


def test_row_with_another_figure_waives_nothing(tmp_path, monkeypatch, capsys):
    status = judge(tmp_path, monkeypatch, "slvt_share  SLVT 26.1% of instances after two attempts\n",
                   ["SLVT 27.4% of instances"])
    assert status == 1
    assert "which signoff/pending does not quote" in capsys.readouterr().out


def test_row_waives_only_the_failures_that_it_quotes(tmp_path, monkeypatch, capsys):
    status = judge(tmp_path, monkeypatch, "slvt_share  SLVT 26.1% of instances\n",
                   ["SLVT 26.1% of instances", "no SLVT cell in the clock tree list"])
    assert status == 1
    output = capsys.readouterr().out
    assert "slvt_share: pending SLVT 26.1% of instances" in output
    assert "slvt_share: FAIL no SLVT cell in the clock tree list" in output


def test_row_of_a_passing_check_fails(tmp_path, monkeypatch, capsys):
    assert judge(tmp_path, monkeypatch, "slvt_share  SLVT 26.1% of instances\n", []) == 1
    assert "remove the row" in capsys.readouterr().out
