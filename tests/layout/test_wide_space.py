"""The TopMetal2 wide-line space check (scripts/wide_space.py) on drawn cases"""

import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "wide_space.py"


def draw(path, boxes):
    """A cell 'wombat' holding boxes (layer, datatype, x0, y0, x1, y1 in um)"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wombat")
    for number, datatype, *corners in boxes:
        top.shapes(layout.layer(number, datatype)).insert(db.DBox(*corners))
    layout.write(str(path))
    return path


def check(path):
    run = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


@pytest.mark.parametrize("name, boxes, misses", [
    # Two 10 um rings 2 um apart along 1,000 um: one miss, centred in the gap
    ("rings", [(134, 0, 0, 0, 1000, 10), (134, 0, 0, 12, 1000, 22)], ["(500.00, 11.00)"]),
    # A 2 um line 3 um beside a 10 um line over 60 um
    ("narrow_beside_wide", [(134, 0, 0, 0, 200, 10), (134, 0, 20, 13, 80, 15)], ["(50.00, 11.50)"]),
    # A fill line counts as TopMetal2
    ("fill_beside_wide", [(134, 0, 0, 0, 200, 10), (134, 22, 0, 12, 200, 14)], ["(100.00, 11.00)"]),
    # A notch 2 um wide and 60 um deep in one wide shape
    ("notch", [(134, 0, 0, 0, 100, 10), (134, 0, 0, 12, 100, 22), (134, 0, 0, 0, 10, 22)], ["(55.00, 11.00)"]),
])
def test_fails(tmp_path, name, boxes, misses):
    status, out = check(draw(tmp_path / f"{name}.gds", boxes))
    assert status == 1, out
    assert "WIDE SPACE FAIL" in out
    found = [line for line in out.splitlines() if line.startswith("wide_space: miss:")]
    assert len(found) == len(misses), out
    for miss in misses:
        assert any(miss in line for line in found), out


@pytest.mark.parametrize("name, boxes", [
    # The rings 5 um apart
    ("rings_apart", [(134, 0, 0, 0, 1000, 10), (134, 0, 0, 15, 1000, 25)]),
    # 2 um apart over a run of 40 um only
    ("short_run", [(134, 0, 0, 0, 200, 10), (134, 0, 80, 12, 120, 22)]),
    # Two lines exactly 5 um wide are not wider than 5 um
    ("five_wide", [(134, 0, 0, 0, 1000, 5), (134, 0, 0, 7, 1000, 12)]),
    # Other layers are not judged
    ("topmetal1", [(126, 0, 0, 0, 1000, 10), (126, 0, 0, 12, 1000, 22), (134, 0, 0, 100, 10, 110)]),
])
def test_passes(tmp_path, name, boxes):
    status, out = check(draw(tmp_path / f"{name}.gds", boxes))
    assert status == 0, out
    assert "WIDE SPACE PASS" in out


def test_no_topmetal2_fails(tmp_path):
    status, out = check(draw(tmp_path / "empty.gds", [(126, 0, 0, 0, 10, 10)]))
    assert status != 0
    assert "no TopMetal2" in out


def test_missing_file_fails(tmp_path):
    status, out = check(tmp_path / "absent.gds")
    assert status != 0
    assert "no GDS" in out
