# Comparison of two extractions on a hand-written layout

import re
import sys
from pathlib import Path

from test_rc_correlation import RC, run

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))


def compare(tmp_path, candidate, *extra):
    return run("extraction_compare.py", "--nets", RC / "nets.txt", "--reference", RC / "extracted.spef",
               "--candidate", candidate, "--layers", "M2-M3", "--class-nets", "1", "--min-fit-nets", "3",
               "--out", tmp_path / "report", *extra, cwd=tmp_path)


def scaled(tmp_path, factor):
    """The reference with every capacitance and net total times factor."""
    lines = []
    section = None
    for line in (RC / "extracted.spef").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}"
        elif fields and fields[0].startswith("*"):
            section = fields[0] if fields[0] in ("*CAP", "*RES", "*CONN") else section
        elif section == "*CAP" and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"])
        lines.append(line)
    path = tmp_path / f"scaled_{factor}.spef"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_same_extraction_passes(tmp_path):
    result = compare(tmp_path, RC / "extracted.spef")
    assert result.returncode == 0
    assert re.search(r"^signal all\s+7\s+1\.000\s", result.stdout, re.M)
    assert "result: pass" in (tmp_path / "report").read_text()


def test_more_capacitance_fails(tmp_path):
    result = compare(tmp_path, scaled(tmp_path, 1.1))
    assert result.returncode == 1
    assert re.search(r"^signal all\s+7\s+1\.100\s.*FAIL", result.stdout, re.M)
    assert "result: FAIL" in result.stdout


def test_small_difference_within_limit(tmp_path):
    assert compare(tmp_path, scaled(tmp_path, 1.015)).returncode == 0
    assert compare(tmp_path, scaled(tmp_path, 1.015), "--limit", "0.01").returncode == 1


def test_missing_nets_stop_it(tmp_path):
    text = (RC / "extracted.spef").read_text()
    first, rest = text.split("*D_NET *1 ", 1)
    path = tmp_path / "short.spef"
    path.write_text(first + "*D_NET *1 " + rest.split("*END", 1)[0] + "*END\n")
    result = compare(tmp_path, path)
    assert result.returncode == 1
    assert "routed nets are in both extractions" in result.stderr


def test_unreadable_line_stops_it(tmp_path):
    path = tmp_path / "bad.spef"
    path.write_text((RC / "extracted.spef").read_text().replace("2 *1:1 0.6", "2 *1:1 zero"))
    result = compare(tmp_path, path)
    assert result.returncode == 1
    assert "cannot read" in result.stderr
