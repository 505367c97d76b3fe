# Recovery floor report on written tables

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "recovery_floor.py"


def write_ends(path, ends):
    lines = ["# written by the test", "endpoint estimated_ps extracted_ps"]
    lines += [f"{name} {estimated} {extracted}" for name, estimated, extracted in ends]
    lines.append("port_x INF INF")
    path.write_text("\n".join(lines) + "\n")


def layout(tmp_path, header="# setup slack in ps after the recovery, floor 60.00"):
    """Three hundred endpoints from 50 ps up; every tenth is read 12 ps optimistic at both stages."""
    route = []
    eco = []
    recovered = [header]
    for index in range(300):
        extracted = 50.0 + index
        error = 12.0 if index % 10 == 0 else 1.0
        route.append((f"end{index}/D", extracted + error, extracted))
        # The recovery brings every endpoint above 70 ps down to 65 ps, and the extraction reads
        # three of them 6 ps lower
        final = extracted if extracted <= 70 else 65.0
        shift = -6.0 if index in (30, 31, 32) else 0.0
        recovered.append(f"end{index}/D {final}")
        eco.append((f"end{index}/D", final + shift + error, final + shift))
    write_ends(tmp_path / "route.txt", route)
    write_ends(tmp_path / "eco.txt", eco)
    (tmp_path / "recovered.txt").write_text("\n".join(recovered) + "\n")


def run(tmp_path, *extra):
    command = [sys.executable, str(SCRIPT), "--route", str(tmp_path / "route.txt"), "--eco", str(tmp_path / "eco.txt"),
               "--recovered", str(tmp_path / "recovered.txt"), "--rank", "20", "--window", "100",
               "--out", str(tmp_path / "report.txt"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_report_figures(tmp_path):
    layout(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    report = (tmp_path / "report.txt").read_text()
    assert "Route stage, 20 worst extracted endpoints: 50.0 to 69.0 ps" in report
    assert "2 past 10 ps" in report
    assert "Setup floor 60.00 ps" in report
    assert "ending more than 5 ps lower on the final extraction: 3" in report
    assert "ending more than 10 ps lower on the final extraction: 0" in report
    # At the ECO stage the three shifted endpoints enter the worst at 59 ps, and the pile at 65 ps ends them
    assert "ECO stage, 20 worst extracted endpoints: 50.0 to 65.0 ps" in report


def test_refuses_a_table_without_floor(tmp_path):
    layout(tmp_path, header="# setup slack in ps")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "gives no floor" in result.stderr


def test_refuses_an_unreadable_line(tmp_path):
    layout(tmp_path)
    with open(tmp_path / "route.txt", "a") as handle:
        handle.write("end_bad/D 12.0\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def test_refuses_a_missing_table(tmp_path):
    layout(tmp_path)
    (tmp_path / "eco.txt").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no endpoint table" in result.stderr
