# ECO route: splice and check on a hand-written edit

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_route"


def run(script, *arguments):
    command = [sys.executable, str(ROOT / script), *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def splice(tmp_path, scratch=CASES / "scratch.def", freed=""):
    (tmp_path / "freed.txt").write_text(freed)
    out = tmp_path / "revision.def"
    result = run("flow/eco_splice.py", "--edited", CASES / "edited.def", "--scratch", scratch,
                 "--changed", CASES / "changed_nets.tsv", "--freed", tmp_path / "freed.txt", "--out", out)
    return result, out


def check(tmp_path, revision, changed=CASES / "changed_nets.tsv"):
    return run("scripts/check_eco_route.py", "--base", CASES / "base.def", "--edited", CASES / "edited.def",
               "--revision", revision, "--changed", changed, "--freed", tmp_path / "freed.txt",
               "--out", tmp_path / "eco_route.rpt")


def entry(text, name):
    start = text.index(f"    - {name} ")
    end = text.index("\n    - ", start + 1) if "\n    - " in text[start + 1:] else text.index("END NETS")
    return text[start:end]


def test_splice_takes_changed_nets_from_the_route(tmp_path):
    result, out = splice(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    revision = out.read_text()
    edited = (CASES / "edited.def").read_text()
    scratch = (CASES / "scratch.def").read_text()
    for name in ("n_a", "n_held"):
        assert entry(revision, name) == entry(edited, name)
    for name in ("n_b", "n_tie", "eco_n0"):
        assert entry(revision, name) == entry(scratch, name)
    assert "NETS 5 ;" in revision


def test_splice_refuses_a_held_net_that_the_route_drew(tmp_path):
    scratch = (CASES / "scratch.def").read_text().replace(
        "    - n_held ( u_a A ) + USE SIGNAL ;",
        "    - n_held ( u_a A ) + USE SIGNAL\n      + ROUTED M2 ( 1100 1500 ) ( 1300 * ) ;")
    (tmp_path / "scratch.def").write_text(scratch)
    result, _ = splice(tmp_path, scratch=tmp_path / "scratch.def")
    assert result.returncode != 0
    assert "routed nets that were to be held: ['n_held']" in result.stdout + result.stderr


def test_check_passes_the_spliced_revision(tmp_path):
    _, out = splice(tmp_path)
    result = check(tmp_path, out)
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "eco_route.rpt").read_text()
    assert "nets rerouted 3" in report
    assert "held nets identical to the base 2" in report


def test_check_finds_a_held_net_moved(tmp_path):
    _, out = splice(tmp_path)
    out.write_text(out.read_text().replace("( 9300 * )", "( 9400 * )"))
    result = check(tmp_path, out)
    assert result.returncode == 1
    assert "held net n_a differs from the base" in result.stdout


def test_check_finds_an_unlisted_change(tmp_path):
    _, out = splice(tmp_path)
    result = check(tmp_path, out, changed=CASES / "changed_nets_short.tsv")
    assert result.returncode == 1
    assert "net n_tie changed its pins but is not listed" in result.stdout


def test_check_finds_a_cell_moved(tmp_path):
    _, out = splice(tmp_path)
    out.write_text(out.read_text().replace("PLACED ( 13080 1080 )", "PLACED ( 13134 1080 )"))
    result = check(tmp_path, out)
    assert result.returncode == 1
    assert "text before NETS" in result.stdout


def test_check_finds_lost_pins(tmp_path):
    _, out = splice(tmp_path)
    out.write_text(out.read_text().replace("- eco_n0 ( spare_0 Y ) ( u_c B )", "- eco_n0 ( spare_0 Y )"))
    result = check(tmp_path, out)
    assert result.returncode == 1
    assert "rerouted net eco_n0 lost the edited layout's pins" in result.stdout
