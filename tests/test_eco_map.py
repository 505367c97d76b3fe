# ECO logic, mapping and spare assignment on a hand-written block

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_map"
LIBERTY = CASES / "cells.lib"


def run(script, *arguments):
    command = [sys.executable, ROOT / "scripts" / script, *arguments]
    result = subprocess.run([str(each) for each in command], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout + result.stderr)
    return result


def compare(out, revision=CASES / "revision.v", base=CASES / "base.v"):
    return run("eco_diff.py", "--base", base, "--revision", revision, "--liberty", LIBERTY,
               "--hold", "scan_en=0", "--ignore", "scan_out*", "spare_*", "--out", out)


def assign(out, changes, mapped=CASES / "mapped.v", spares=CASES / "spares.tsv", fanout=24):
    return run("eco_assign.py", "--changes", changes / "changes.json", "--mapped", mapped, "--liberty", LIBERTY,
               "--spares", spares, "--pins", CASES / "pins.tsv", "--distance", "45", "--fanout", fanout, "--out", out)


def test_changed_register_and_its_new_logic(tmp_path):
    result = compare(tmp_path)
    assert result.returncode == 0
    assert "changed: r1$_DFF_P_ (differs on" in result.stdout
    changes = json.loads((tmp_path / "changes.json").read_text())
    assert [item["name"] for item in changes["endpoints"]] == ["r1$_DFF_P_"]
    assert changes["endpoints"][0]["endpoint"] == "r1$_DFF_P_/D"
    assert [item["master"] for item in changes["cells"]] == ["NOR2xp5_TEST"]
    assert [(item["base"], item["inverted"]) for item in changes["inputs"]] == [(["n1"], False), (["n2"], False)]
    assert "net\tn1" in (tmp_path / "query.txt").read_text().splitlines()


def test_comparison_fails_when_nothing_changed(tmp_path):
    result = compare(tmp_path, revision=CASES / "base.v")
    assert result.returncode == 1
    assert "FAIL: no endpoint changed" in result.stdout


def test_comparison_fails_on_a_register_of_one_side(tmp_path):
    result = compare(tmp_path, revision=CASES / "extra_register.v")
    assert result.returncode == 1
    assert "only in the revision: r3" in result.stdout
    assert "FAIL: 0 endpoints only in the base and 1 only in the revision" in result.stdout


def test_spare_nearest_the_pins_is_taken(tmp_path):
    assert compare(tmp_path).returncode == 0
    result = assign(tmp_path, tmp_path)
    assert result.returncode == 0
    assert "equals the new logic on all 4 input values" in result.stdout
    edits = (tmp_path / "edits.tsv").read_text().splitlines()
    assert edits == ["create\teco_o0", "connect\tspare_0\tA\tn1", "connect\tspare_0\tB\tn2",
                     "connect\tspare_0\tY\teco_o0", "connect\tr1$_DFF_P_\tD\teco_o0"]
    used = (tmp_path / "spares_used.tsv").read_text().splitlines()
    assert used[1].split("\t")[:4] == ["spare_0", "NOR2xp5_TEST", "NOR2", "_1_"]


def test_inverter_of_an_input_gives_way_to_its_complement(tmp_path):
    assert compare(tmp_path).returncode == 0
    changes = json.loads((tmp_path / "changes.json").read_text())
    assert changes["inputs"][1]["complement"] == ["c"]
    result = assign(tmp_path, tmp_path, mapped=CASES / "mapped_inverters.v")
    assert result.returncode == 0
    assert "_1_ (INV) is left out: c of the base carries the complement of i1" in result.stdout
    edits = (tmp_path / "edits.tsv").read_text().splitlines()
    assert "connect\tspare_4\tA\tc" in edits
    assert not any(edit.startswith("create\teco_01") for edit in edits)


def test_assignment_fails_without_a_spare_in_reach(tmp_path):
    assert compare(tmp_path).returncode == 0
    result = assign(tmp_path, tmp_path, spares=CASES / "spares_far.tsv")
    assert result.returncode == 1
    assert "FAIL: no free spare of type NOR2 within 45 um of _1_ (NOR2xp5_TEST) at (" in result.stdout
    assert "the nearest, spare_3, is " in result.stdout
    assert not (tmp_path / "edits.tsv").exists()


def test_assignment_fails_when_every_input_net_is_full(tmp_path):
    assert compare(tmp_path).returncode == 0
    result = assign(tmp_path, tmp_path, fanout=1)
    assert result.returncode == 1
    assert "FAIL: every base net that carries i1 (n2) is at the fan-out limit of 1 loads" in result.stdout


def test_assignment_fails_on_a_wrong_mapping(tmp_path):
    assert compare(tmp_path).returncode == 0
    result = assign(tmp_path, tmp_path, mapped=CASES / "mapped_wrong.v")
    assert result.returncode == 1
    assert "FAIL: the mapped logic differs from the new logic at o0" in result.stdout


def record(tmp_path, bound, verdict="EQUIVALENT"):
    assert compare(tmp_path).returncode == 0
    assert assign(tmp_path, tmp_path).returncode == 0
    shutil.copy(CASES / "mapped.v", tmp_path / "mapped.v")
    nets = ["net\tchange\ttie\tadded\tremoved",
            "eco_o0\tnew\t0\tspare_0/Y r1$_DFF_P_/D\t-",
            "n1\tmoved\t0\tspare_0/A\tr1$_DFF_P_/D",
            "n2\tgained\t0\tspare_0/B\t-",
            "tie0\tlost\t1\t-\tspare_0/A spare_0/B"]
    (tmp_path / "changed_nets.tsv").write_text("\n".join(nets) + "\n")
    (tmp_path / "report.json").write_text(json.dumps({"verdict": verdict}))
    config = tmp_path / "eco.toml"
    config.write_text("" if bound is None else f'[[goal]]\nfigure = "nets_rerouted"\nmax = {bound}\n')
    return run("eco_report.py", "--changes", tmp_path, "--changed-nets", tmp_path / "changed_nets.tsv",
               "--proof", tmp_path / "report.json", "--config", config, "--distance", "45", "--out", tmp_path / "eco.rpt")


def test_record_counts_the_nets_against_the_bound(tmp_path):
    result = record(tmp_path, 4)
    assert result.returncode == 0
    text = (tmp_path / "eco.rpt").read_text()
    assert "The edits change 4 nets, and the bound on nets rerouted is 4" in text
    assert "spare_0  NOR2  NOR2xp5_TEST  20.0" in text


def test_record_fails_over_the_bound(tmp_path):
    result = record(tmp_path, 3)
    assert result.returncode == 1
    assert "FAIL: 4 nets changed, over the bound of 3" in result.stdout


def test_record_fails_without_a_bound_or_a_proof(tmp_path):
    result = record(tmp_path, None)
    assert result.returncode == 1
    assert "FAIL: no nets_rerouted goal" in result.stdout
    result = record(tmp_path, 4, verdict="NOT EQUIVALENT")
    assert result.returncode == 1
    assert "FAIL: the proof says NOT EQUIVALENT" in result.stdout


def test_port_net_is_passed_over_for_the_buffered_net(tmp_path):
    # The first input is carried by a port's net, whose pins lie nearest the spare, and by the
    # buffered net beyond the port buffer; the spare must join the buffered net
    assert compare(tmp_path).returncode == 0
    changes = json.loads((tmp_path / "changes.json").read_text())
    changes["inputs"][0]["base"] = ["a_port", "n1"]
    (tmp_path / "changes.json").write_text(json.dumps(changes))
    pins = tmp_path / "pins.tsv"
    shutil.copy(CASES / "pins.tsv", pins)
    with pins.open("a") as handle:
        handle.write("a_port\tPIN/a\t19.000\t12.000\na_port\tinput1/A\t20.000\t13.000\n")
    result = run("eco_assign.py", "--changes", tmp_path / "changes.json", "--mapped", CASES / "mapped.v",
                 "--liberty", LIBERTY, "--spares", CASES / "spares.tsv", "--pins", pins, "--distance", "45",
                 "--fanout", 24, "--out", tmp_path)
    assert result.returncode == 0
    edits = (tmp_path / "edits.tsv").read_text().splitlines()
    assert "connect\tspare_0\tA\tn1" in edits
    assert not any(edit.endswith("\ta_port") for edit in edits)

