# Mask comparison on small layouts drawn from a shape list

import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "mask_diff"


def draw(variant, path):
    """Write the GDS of one variant of the shape list."""
    layout = db.Layout()
    layout.dbu = 0.001
    cells = {}
    placements = []
    for line in (CASES / "shapes.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        variants, cell, *rest = line.split()
        if variant not in variants.split(","):
            continue
        if cell == "place":
            placements.append((rest[0], int(rest[1]), int(rest[2])))
            continue
        if cell not in cells:
            cells[cell] = layout.create_cell(cell)
        layer, datatype = map(int, rest[0].split("/"))
        box = db.Box(*map(int, rest[1:5]))
        cells[cell].shapes(layout.layer(layer, datatype)).insert(box)
    for name, x, y in placements:
        cells["TOP"].insert(db.CellInstArray(cells[name].cell_index(), db.Trans(x, y)))
    layout.write(str(path))
    return path


def compare(tmp_path, base, revision, keep=""):
    out = tmp_path / "masks.rpt"
    command = [sys.executable, str(ROOT / "scripts" / "mask_diff.py"), "--base", str(base), "--revision", str(revision),
               "--top", "TOP", "--technology", str(CASES / "layers.lyt"), "--keep", keep, "--out", str(out)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result, out.read_text() if out.exists() else ""


def status(report, mask):
    for line in report.splitlines():
        if line.split()[:1] == [mask]:
            return line.split()[2]
    raise AssertionError(f"no line for {mask} in\n{report}")


def test_equal_files_change_no_mask(tmp_path):
    base = draw("base", tmp_path / "base.gds")
    copy = draw("base", tmp_path / "copy.gds")
    result, report = compare(tmp_path, base, copy, keep="M8")
    assert result.returncode == 0, result.stdout
    assert "changed 0: -" in report
    assert all(status(report, mask) == "identical" for mask in ("M2", "V2", "M3", "M8"))


def test_one_changed_layer_is_found(tmp_path):
    base = draw("base", tmp_path / "base.gds")
    revision = draw("revision", tmp_path / "revision.gds")
    result, report = compare(tmp_path, base, revision, keep="M8")
    assert result.returncode == 0, result.stdout
    assert "changed 1: V2" in report
    assert status(report, "V2") == "changed"
    assert "0.259 um2 differ; 2 placements differ" in report
    for mask in ("M2", "M3", "M8"):
        assert status(report, mask) == "identical"
    assert report.count("drawn otherwise, same area") == 2


def test_a_kept_mask_that_changed_fails(tmp_path):
    base = draw("base", tmp_path / "base.gds")
    revision = draw("supply", tmp_path / "supply.gds")
    result, report = compare(tmp_path, base, revision, keep="M8,V7")
    assert result.returncode == 1
    assert "no such mask in either layout: V7" in result.stdout
    result, report = compare(tmp_path, base, revision, keep="M8")
    assert result.returncode == 1
    assert "masks changed that must stay as they are: M8" in result.stdout
    assert status(report, "M8") == "changed"
