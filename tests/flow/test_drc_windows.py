# ----------------------------------------------------------------------------
# test_drc_windows.py  Map of the deck's windows drawn over several runs
# ----------------------------------------------------------------------------
import pathlib
import subprocess
import sys

import klayout.db as kdb

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "drc_windows.py"


def clip(path, x, y):
    """A window clip: the die's boundary and two shapes round (x, y) um."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tau_slice")
    top.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, 20, 20))
    top.shapes(layout.layer(19, 0)).insert(kdb.DBox(x - 4, y - 4, x + 4, y + 4))
    top.shapes(layout.layer(20, 0)).insert(kdb.DBox(x - 3, y - 4.5, x + 3, y + 4.5))
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))


def run(folders):
    return subprocess.run([sys.executable, str(SCRIPT), "--die", "20", "20", "--grid", "2", "2",
                           "--require-all", *map(str, folders)], capture_output=True, text=True)


def test_every_window_drawn_passes(tmp_path):
    clip(tmp_path / "a" / "drc" / "window0.gds", 5, 5)
    clip(tmp_path / "a" / "drc" / "window1.gds", 15, 5)
    clip(tmp_path / "b" / "drc" / "window0.gds", 5, 15)
    clip(tmp_path / "b" / "drc" / "window1.gds", 15, 15)
    result = run([tmp_path / "a", tmp_path / "b"])
    assert result.returncode == 0, result.stdout
    assert "windows drawn: 4 of 4 over 2 runs" in result.stdout


def test_a_window_never_drawn_fails(tmp_path):
    clip(tmp_path / "a" / "drc" / "window0.gds", 5, 5)
    clip(tmp_path / "a" / "drc" / "window1.gds", 15, 5)
    clip(tmp_path / "b" / "drc" / "window0.gds", 5, 15)
    result = run([tmp_path / "a", tmp_path / "b"])
    assert result.returncode == 1
    assert "FAIL 1 windows never drawn, first (col, row) (1, 1)" in result.stdout


def test_a_run_without_clips_fails(tmp_path):
    clip(tmp_path / "a" / "drc" / "window0.gds", 5, 5)
    (tmp_path / "b").mkdir()
    result = run([tmp_path / "a", tmp_path / "b"])
    assert result.returncode != 0
    assert "no window clips" in result.stderr


def test_a_listed_miss_passes_as_listed(tmp_path):
    clip(tmp_path / "a" / "drc" / "window0.gds", 5, 5)
    pending = tmp_path / "pending"
    pending.write_text("drc_windows_tau_slice  tool: the draw never picks these windows\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--die", "20", "20", "--grid", "2", "2",
                             "--require-all", "--pending", str(pending), str(tmp_path / "a")],
                            capture_output=True, text=True)
    assert result.returncode == 0
    assert "MISS 3 windows never drawn" in result.stdout and "listed as drc_windows_tau_slice" in result.stdout
