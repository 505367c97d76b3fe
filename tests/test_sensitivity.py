# Driver sensitivity report on written tables

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "sensitivity.py"
HEADER = ("net driver cell input estimated_input_slew_ps extracted_input_slew_ps estimated_slew_ps extracted_slew_ps"
          " estimated_load_ff extracted_load_ff estimated_wire_ff extracted_wire_ff estimated_slack_ps extracted_slack_ps"
          " estimated_delay_per_ff extracted_delay_per_ff worst")


def write_table(path, nets, extracted=True):
    """Write a table of (name, wire, ratio, delay per fF) nets."""
    lines = ["# written by the test", HEADER]
    for name, wire, ratio, slope in nets:
        if extracted:
            lines.append(f"{name} u_{name}/Y INVx1_ASAP7_75t_R A 20 20 40 40 {wire + 1} {wire * ratio + 1} {wire}"
                         f" {wire * ratio} 50 50 {slope} {slope} 0")
        else:
            lines.append(f"{name} u_{name}/Y INVx1_ASAP7_75t_R A 20 - 40 - {wire + 1} - {wire} - 50 - {slope} - 0")
    path.write_text("\n".join(lines) + "\n")


def write_paths(path, paths):
    lines = ["# written by the test", "endpoint slack_ps nets"]
    for index, (slack, nets) in enumerate(paths):
        lines.append(f"end{index}/D {slack} {','.join(nets)}")
    path.write_text("\n".join(lines) + "\n")


def block(tmp_path, spread, slope, extracted=True):
    """Three hundred nets, half long, whose extraction scatters by the spread, on 240 paths."""
    nets = []
    for index in range(300):
        ratio = 1.0 + spread * ((index % 7) - 3) / 3
        wire = 4.0 if index % 2 else 1.0
        nets.append((f"n{index}", wire, ratio, slope))
    write_table(tmp_path / "table.txt", nets, extracted)
    paths = [(10.0 + index * 0.1, [f"n{index}", f"n{(index + 1) % 300}", f"n{(index + 2) % 300}"]) for index in range(240)]
    write_paths(tmp_path / "paths.txt", paths)


def run(tmp_path, *extra):
    command = [sys.executable, SCRIPT, "--table", tmp_path / "table.txt", "--estimate-paths", tmp_path / "paths.txt",
               "--out", tmp_path / "report.txt", *extra]
    result = subprocess.run([str(each) for each in command], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout + result.stderr)
    return result


def predicted(text, title):
    for line in text.splitlines():
        if line.startswith("predicted endpoints") and title in line:
            return float(line.split(": ")[1].split()[0])
    raise AssertionError(f"no prediction '{title}'")


def test_no_scatter_predicts_no_miss(tmp_path):
    block(tmp_path, 0.0, 10.0)
    result = run(tmp_path, "--bound-ps", "20")
    assert result.returncode == 0
    assert predicted(result.stdout, "as laid out") == 0.0


def test_bound_cuts_the_predicted_misses(tmp_path):
    # Load delays of 40 ps on the long nets with a scatter of 30% pass 10 ps on most paths
    block(tmp_path, 0.3, 10.0)
    result = run(tmp_path, "--bound-ps", "10")
    assert result.returncode == 0
    laid_out = predicted(result.stdout, "as laid out")
    bounded = predicted(result.stdout, "held to 10.0 ps")
    assert laid_out > 50
    assert bounded < laid_out
    text = (tmp_path / "report.txt").read_text()
    assert "all data nets: 150 of 300 over a load delay of 10.0 ps" in text


def test_estimate_alone_draws_on_an_earlier_table(tmp_path):
    block(tmp_path, 0.3, 10.0)
    earlier = tmp_path / "earlier.txt"
    (tmp_path / "table.txt").rename(earlier)
    block(tmp_path, 0.3, 10.0, extracted=False)
    assert run(tmp_path).returncode != 0
    result = run(tmp_path, "--scatter", earlier)
    assert result.returncode == 0
    assert predicted(result.stdout, "as laid out") > 50


def test_fails_on_an_unreadable_table(tmp_path):
    block(tmp_path, 0.1, 10.0)
    table = tmp_path / "table.txt"
    table.write_text(table.read_text().replace(" 10.0 10.0 0\n", " ten 10.0 0\n", 1))
    assert run(tmp_path).returncode != 0
