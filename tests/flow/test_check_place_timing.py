# ----------------------------------------------------------------------------
# test_check_place_timing.py  Placed timing check on good and bad summaries
# ----------------------------------------------------------------------------
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_place_timing.py"
CASES = ROOT / "tests" / "cases"


def run_check(summary, pending):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--level", "tau_top", "--summary", str(summary), "--pending", str(pending)],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_misses_fail_when_not_listed(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    status, output = run_check(CASES / "place_summary_bad.txt", pending)
    assert status == 1
    assert output.count("FAIL") == 3


def test_listed_misses_pass(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("place_setup_tau_top -120 ps\nplace_hold_tau_top -3 ps\nplace_slvt_tau_top 31%\n")
    status, output = run_check(CASES / "place_summary_bad.txt", pending)
    assert status == 0, output
    assert output.count("MISS") == 3


def test_unreadable_summary_fails(tmp_path):
    summary = tmp_path / "summary.txt"
    summary.write_text("setup_ps\n")
    status, output = run_check(summary, tmp_path / "missing")
    assert status == 1
