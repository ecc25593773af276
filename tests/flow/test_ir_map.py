# ----------------------------------------------------------------------------
# test_ir_map.py  IR map pictures
# ----------------------------------------------------------------------------
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def draw(tmp_path, rows, rail="VSS"):
    table = tmp_path / "map.csv"
    table.write_text(HEADER + "".join(rows))
    picture = tmp_path / "map.png"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir" / "ir_map.py"), "--csv", str(table),
                             "--rail", rail, "--limit", "2.5", "--output", str(picture)],
                            capture_output=True, text=True)
    return result, picture


def test_picture_of_nodes(tmp_path):
    result, picture = draw(tmp_path, ["a,VSS,M1,1.0,1.0,0.010\n", "b,VSS,M1,9.0,5.0,0.020\n"])
    assert result.returncode == 0, result.stderr
    assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
    assert "worst 20.00 mV (2.86%)" in result.stdout


def test_vdd_drop_counts_from_the_supply(tmp_path):
    result, _ = draw(tmp_path, ["a,VDD,M1,1.0,1.0,0.690\n"], rail="VDD")
    assert result.returncode == 0, result.stderr
    assert "worst 10.00 mV" in result.stdout


def test_empty_table_fails(tmp_path):
    result, picture = draw(tmp_path, [])
    assert result.returncode != 0
    assert not picture.exists()
