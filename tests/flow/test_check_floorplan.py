# ----------------------------------------------------------------------------
# test_check_floorplan.py  Floorplan check on good and broken slice layouts
# ----------------------------------------------------------------------------
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
CONFIG = ROOT / "flow" / "tau_slice" / "config.mk"
CASES = ROOT / "tests" / "cases"


def run_check(def_file):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--level", "tau_slice", "--def", str(def_file), "--config", str(CONFIG)],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def failed_items(output):
    return {line.split()[1] for line in output.splitlines() if line.startswith("FAIL")}


def test_good_layout_passes():
    status, output = run_check(CASES / "floorplan_slice_good.def")
    assert status == 0, output
    assert "FAIL" not in output


def test_moved_macro_and_pin_fail():
    status, output = run_check(CASES / "floorplan_slice_bad.def")
    assert status == 1
    assert {"macro", "pin"} <= failed_items(output)
    assert "3 not at the north edge" in output
    assert "first cur_valid" in output


def test_missing_section_fails(tmp_path):
    text = (CASES / "floorplan_slice_good.def").read_text()
    truncated = tmp_path / "no_nets.def"
    truncated.write_text(text[:text.index("NETS ")] + "END DESIGN\n")
    status, output = run_check(truncated)
    assert status == 1
    assert "DEF has no NETS section" in output


def test_missing_file_fails(tmp_path):
    status, output = run_check(tmp_path / "absent.def")
    assert status == 1
    assert "missing DEF" in output
