# ECO revision sources and the bench on the base RTL

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "revision"
sys.path.insert(0, str(ROOT / "scripts"))

from revision_bench_base import judge  # noqa: E402


def logs(**runs):
    return {run: (CASES / f"{case}.log").read_text() for run, case in runs.items()}


def test_each_named_check_failing_and_the_rest_passing_is_accepted():
    names, failed, problems = judge(logs(beat_errors="named_failed", ahb_regs="read_only_failed",
                                         workload="passed"))
    print(problems)
    assert names == ["dropped_saturates", "read_only_write"]
    assert failed == {"dropped_saturates": {"beat_errors": 1}, "read_only_write": {"ahb_regs": 1}}
    assert problems == []


def test_a_named_check_that_passes_on_the_base_is_refused():
    _, _, problems = judge(logs(beat_errors="named_failed", workload="passed"))
    print(problems)
    assert problems == ["read_only_write: passed on the base RTL, so it does not test the revision"]


def test_an_old_check_that_fails_on_the_base_is_refused():
    _, _, problems = judge(logs(beat_errors="named_failed", ahb_regs="read_only_failed",
                                workload="old_check_failed"))
    print(problems)
    assert len(problems) == 2
    assert problems[0].startswith("workload: a check that the base must pass failed: egress data")
    assert problems[1].startswith("workload: ended without BENCH PASS")


def test_a_run_cut_off_after_a_named_check_is_refused():
    _, _, problems = judge(logs(beat_errors="named_failed", ahb_regs="cut_off", workload="passed"))
    print(problems)
    assert problems == ["ahb_regs: did not run to its end after its named checks failed "
                        "(%Error: sru_tb.sv:600: Assertion failed)"]


def test_a_run_that_never_started_is_refused():
    problems = judge({"workload": ""})[2]
    assert problems == ["workload: the log lists no named checks, so the bench did not start"]


def test_design_description_points_at_the_copy(tmp_path):
    folder = tmp_path / "revision"
    design = json.loads((ROOT / "design.json").read_text())
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text("")
    out = tmp_path / "design.json"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "revision_design.py"), "--design",
                             str(ROOT / "design.json"), "--folder", str(folder), "--out", str(out)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    written = json.loads(out.read_text())
    assert written["files"][0] == f"{folder}/rtl/sru_pkg.sv"
    assert written["bench"]["files"][-1] == f"{folder}/tb/sru_tb.sv"
    assert written["model"] == f"{folder}/model/sru_model.py"
    assert written["spec"] == design["spec"] and written["flow"] == design["flow"]


def test_design_description_refuses_a_copy_that_lacks_a_file(tmp_path):
    folder = tmp_path / "revision"
    folder.mkdir()
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "revision_design.py"), "--design",
                             str(ROOT / "design.json"), "--folder", str(folder), "--out",
                             str(tmp_path / "design.json")], capture_output=True, text=True)
    print(result.stderr)
    assert result.returncode == 1
    assert "the copy lacks" in result.stderr and "rtl/sru_pkg.sv" in result.stderr
    assert not (tmp_path / "design.json").exists()


def test_a_patch_that_does_not_apply_stops_make(tmp_path):
    result = subprocess.run(["make", "--no-print-directory", "revision-sources", f"FLOW_DIR={tmp_path}/flow",
                             f"REVISION_PATCHES={CASES / 'broken.patch'}"],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode != 0
    assert "does not apply to the sources" in result.stdout
    assert not (tmp_path / "flow" / "revision" / "design.json").exists()
