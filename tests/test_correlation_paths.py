# Stage split of the worst paths on a hand-written dump

import re
import shutil

from test_rc_correlation import CASES, run

PATHS = CASES / "correlation_paths"


def split(tmp_path, dump=PATHS):
    return run("correlation_paths.py", "--dump", dump, "--nets", PATHS / "nets.txt", "--out", tmp_path / "report",
               "--endpoints", "1", "--top", "1", cwd=tmp_path)


def term(text, name):
    found = re.search(rf"^{name}\s+(\S+)\s+(\S+)$", text, re.M)
    assert found, f"no {name} line"
    return float(found.group(1)), float(found.group(2))


def copy_dump(tmp_path):
    dump = tmp_path / "dump"
    shutil.copytree(PATHS, dump)
    return dump


def test_split_adds_the_stages_of_a_hand_timed_path(tmp_path):
    result = split(tmp_path)
    assert result.returncode == 0
    report = (tmp_path / "report" / "correlation_paths.rpt").read_text()

    # Launch one ps later, required one ps earlier, two ps more wire and two ps more cell delay
    assert term(report, "launch") == (-1.0, -1.0)
    assert term(report, "capture") == (-1.0, -1.0)
    assert term(report, "wire") == (-2.0, -2.0)
    assert term(report, "cell") == (-2.0, -2.0)

    # Input slew 2 ps slower at the clock pin and 5 ps at u1/A, on slopes of 0.2
    assert term(report, "cell_slew") == (-1.4, -1.4)
    assert term(report, "cell_load") == (-0.6, -0.6)
    assert term(report, "other_path") == (-1.0, -1.0)
    assert term(report, "total") == (-7.0, -7.0)

    # The driven net carries its wire, its driver's load and its load's input slew
    assert re.search(r"^\s+-3\.6 ps  n1 2\.00/1\.50 fF, drawn 7\.0 um M2 \(signal <10 um\), global 7\.0 um most on M2$",
                     report, re.M)
    assert re.search(r"^\s+-0\.4 ps  clk_leaf .*\(clock\)$", report, re.M)


def test_split_fails_on_a_cut_point_line(tmp_path):
    dump = copy_dump(tmp_path)
    lines = (dump / "path_points.txt").read_text().splitlines()
    lines[3] = " ".join(lines[3].split()[:-2])
    (dump / "path_points.txt").write_text("\n".join(lines) + "\n")
    result = split(tmp_path, dump)
    assert result.returncode == 1
    assert "path_points.txt:4: cannot read" in result.stderr


def test_split_fails_when_the_stages_miss_the_path_slack(tmp_path):
    dump = copy_dump(tmp_path)
    text = (dump / "path_ends.txt").read_text().replace("43.0 44.0 50.0", "43.0 46.0 50.0")
    (dump / "path_ends.txt").write_text(text)
    result = split(tmp_path, dump)
    assert result.returncode == 1
    assert "the stages of r2/D add up to -6.00 ps, the path differs by -4.00 ps" in result.stderr


def test_split_fails_without_the_segments(tmp_path):
    dump = copy_dump(tmp_path)
    (dump / "route_segments.txt").unlink()
    result = split(tmp_path, dump)
    assert result.returncode == 1
    assert "no file" in result.stderr and "route_segments.txt" in result.stderr
