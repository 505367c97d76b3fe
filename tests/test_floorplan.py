# Outline and chain rules of the floorplan check

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402


def judge(report, layout):
    failures, checked = [], []
    check_floorplan.check_outline(CASES / report, check_floorplan.Layout(CASES / layout), failures, checked)
    return failures, checked


@pytest.mark.parametrize("report, layout, message", [
    ("frozen.rpt", "frozen.def", None),
    ("gated.rpt", "frozen.def", None),
    ("shrunk.rpt", "shrunk.def", "die is 204.498 x 170.640 um, not the frozen 208.818 x 173.880 um"),
    ("shrunk.rpt", "frozen.def", "core is 202.338 x 168.480 um, not the frozen 206.658 x 171.720 um"),
    ("frozen.rpt", "shrunk.def", "placed core is 202.338 x 168.480 um, not the frozen 206.658 x 171.720 um"),
    ("full.rpt", "frozen.def", "utilization 63.96% is over the 63.5% that the frozen outline allows"),
])
def test_outline(report, layout, message):
    failures, checked = judge(report, layout)
    if message is None:
        assert failures == [], failures
        assert "206.658 x 171.720 um" in checked[0], checked
    else:
        assert message in failures, failures


def test_fewer_cells_keep_the_outline():
    failures, checked = judge("gated.rpt", "frozen.def")
    assert failures == []
    assert "utilization 60.13%" in checked[0], checked


def test_a_shrunk_outline_at_63_percent_fails():
    failures, _ = judge("shrunk.rpt", "shrunk.def")
    assert len(failures) == 4, failures


def test_spare_flops_stay_off_the_chains(tmp_path):
    # The check writes the traced chains beside the scan report
    report = tmp_path / "scan.rpt"
    report.write_text((CASES / "spare_flops_scan.rpt").read_text())
    failures, checked = [], []
    check_floorplan.check_chains(check_floorplan.Layout(CASES / "spare_flops.def"), report, failures, checked)
    assert "1 scan flops are on no chain, such as u_core.lost_reg" in failures, failures
    assert "2 spare flops on no chain, 1 of them in use and not scan-tested, such as spare_core_0_21" in checked, checked
