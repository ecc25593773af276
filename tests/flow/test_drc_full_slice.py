# ----------------------------------------------------------------------------
# test_drc_full_slice.py  The whole-die deck run against sign-off's stock rules
# ----------------------------------------------------------------------------
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "drc_full_slice.py"

REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories/>
 <items>
{items}
 </items>
</report-database>
"""
ITEM = "  <item><tags/><category>'{rule}'</category><cell>tau_slice</cell><multiplicity>1</multiplicity></item>"


def report(path, rules):
    path.write_text(REPORT.format(items="\n".join(ITEM.format(rule=rule) for rule in rules)))
    return path


def signoff_run(path, rules):
    (path / "drc").mkdir(parents=True)
    (path / "drc" / "violations.txt").write_text(
        "".join(f"{rule} 1.0 2.0 1.1 2.1\n" for rule in rules))
    return path


def run(report_path, folders):
    return subprocess.run([sys.executable, str(SCRIPT), "--report", str(report_path),
                           "--signoff", *map(str, folders)], capture_output=True, text=True)


def test_stock_rules_only_pass(tmp_path):
    deck = report(tmp_path / "deck.lyrdb", ["M1.S.2", "M1.S.2", "V0.S.1"])
    result = run(deck, [signoff_run(tmp_path / "a", ["M1.S.2"]), signoff_run(tmp_path / "b", ["V0.S.1"])])
    assert result.returncode == 0, result.stdout
    assert "M1.S.2                       2  stock" in result.stdout


def test_a_judged_rule_fails(tmp_path):
    deck = report(tmp_path / "deck.lyrdb", ["M1.S.2", "M4.S.2"])
    result = run(deck, [signoff_run(tmp_path / "a", ["M1.S.2"])])
    assert result.returncode == 1
    assert "M4.S.2" in result.stdout and "NOT STOCK" in result.stdout


def test_missing_violations_list_fails(tmp_path):
    deck = report(tmp_path / "deck.lyrdb", ["M1.S.2"])
    (tmp_path / "a").mkdir()
    result = run(deck, [tmp_path / "a"])
    assert result.returncode != 0
    assert "no " in result.stderr


def test_unreadable_report_fails(tmp_path):
    bad = tmp_path / "deck.lyrdb"
    bad.write_text("<report-database><items>")
    result = run(bad, [signoff_run(tmp_path / "a", ["M1.S.2"])])
    assert result.returncode != 0
    assert "cannot read" in result.stderr


def test_a_rule_of_the_calibration_passes(tmp_path):
    deck = tmp_path / "undrawn.tsv"
    deck.write_text("rule\tcolumn\trow\tx\ty\nM5.W.5\t2\t0\t25.9\t8.5\n")
    calibration = tmp_path / "drawn.tsv"
    calibration.write_text("rule\tcolumn\trow\tx\ty\nM5.W.5\t10\t8\t99.0\t84.0\n")
    folder = signoff_run(tmp_path / "a", ["M1.S.2"])
    plain = run(deck, [folder])
    assert plain.returncode == 1
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(deck), "--calibration", str(calibration),
                             "--signoff", str(folder)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "also in windows that sign-off passes" in result.stdout
