import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "def_nets"


def run(nets, out):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "def_nets.py"), "--def", str(CASES / "small.def"),
                           "--nets", str(CASES / nets), "--out", str(out)], capture_output=True, text=True)


def test_keeps_only_the_named_net(tmp_path):
    result = run("keep.tsv", tmp_path / "out.def")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.def").read_text()
    assert "NETS 1 ;" in text
    assert "- n\\[2\\] ( b Y )" in text
    assert "- n1 " not in text and "- n3 " not in text
    assert "COMPONENTS 2 ;" in text and text.rstrip().endswith("END DESIGN")


def test_fails_on_a_net_that_the_def_lacks(tmp_path):
    result = run("absent.tsv", tmp_path / "out.def")
    assert result.returncode != 0
    assert "1 nets are not in the DEF" in result.stderr
