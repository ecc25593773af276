#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_summary.py  Verdict of every exit criterion after make signoff
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from pathlib import Path

# ============================================================================
# Exit criteria
# ============================================================================
# key, criterion, kind, reports beside the step's log, pending rows that
# list a known miss. The key names the result and log files that make
# signoff writes for the step. A sign-off step is judged by the command's own
# verdict, every other step by its exit status.
CRITERIA = [
    ("flow_tau_slice", "Slice layout to GDS, with its views", "step",
     ["build/flow/tau_slice/logs/asap7/tau_slice/base"], []),
    ("flow_tau_top", "Top layout to GDS through the ECO, with its views", "step",
     ["build/flow/tau_top/logs/asap7/tau_top/base"], []),
    ("signoff_tau_slice", "Sign-off passes on the slice", "signoff",
     ["build/signoff/tau_slice/report.json"], []),
    ("signoff_tau_top", "Sign-off passes on the top", "signoff",
     ["build/signoff/tau_top/report.json"], []),
    ("static_ir", "Static IR at 1.25 times both workloads, within each level's share", "step",
     ["build/ir/ir_drop.json"], ["ir_peak_tau_slice", "ir_peak_tau_top"]),
    ("scan_flush_slice", "Scan shift flush through every chain, routed slice", "step",
     ["build/gate/scan_slice/run.log"], []),
    ("scan_flush_top", "Scan shift flush through every chain, routed top with its slices", "step",
     ["build/gate/scan_top/run.log"], []),
    ("scan_capture", "Scan shift-capture-shift on the routed netlists", "step",
     ["build/gate/capture_slice/run.log", "build/gate/capture_top/run.log"], []),
    ("bist_tap", "Memory BIST through the TAP on the final top netlist, and its planted fault", "step",
     ["build/gate/bist/run.log", "build/gate/bist_fault/run.log"], []),
    ("reset_netlist", "No control output unknown after reset, routed netlists", "step",
     ["build/gate/reset/run.log"], []),
    ("reset_rtl", "No control output unknown after reset, RTL", "step",
     ["build/gate/reset_rtl/run.log"], []),
    ("flat_timing", "Flat timing of the routed hierarchy, every mode at SS and FF", "step",
     ["build/flat_timing"], ["flat_timing_tau_top"]),
    ("routed_slice", "Slice routed utilization at 63% and SLVT share", "step",
     [], ["routed_utilization_tau_slice"]),
    ("routed_top", "Top channels at most 12 um and SLVT share", "step",
     [], []),
]

VERDICT_LINE = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")
STARTED = "started"


class ResultError(Exception):
    pass


# ============================================================================
# Result files
# ============================================================================
def read_status(results, key):
    path = results / f"{key}.result"
    if not path.is_file():
        raise ResultError("no result")
    fields = dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line)
    try:
        return int(fields["status"])
    except (KeyError, ValueError):
        raise ResultError(f"unreadable result {path}")


def log_verdict(results, key):
    path = results / f"{key}.log"
    if not path.is_file():
        raise ResultError("no log")
    verdicts = [match.group(1) for line in path.read_text(errors="replace").splitlines()
                if (match := VERDICT_LINE.match(line.strip()))]
    if not verdicts:
        raise ResultError("no verdict line in the log")
    return verdicts[-1]


def report_verdict(path, started):
    if not path.is_file():
        raise ResultError(f"no {path}")
    if started is not None and path.stat().st_mtime < started:
        raise ResultError(f"{path} is older than this run")
    try:
        verdict = json.loads(path.read_text())["verdict"]
    except (ValueError, KeyError, TypeError):
        raise ResultError(f"no verdict in {path}")
    return str(verdict).upper()


# ============================================================================
# Verdicts
# ============================================================================
# Paths are shown from the project's root where they lie below it.
def shown(path, root):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)


def judge_step(results, key, reports, started, root):
    status = read_status(results, key)
    if status != 0:
        return False, f"exit {status}"
    missing = [shown(report, root) for report in reports if not Path(report).exists()]
    if missing:
        return False, f"exit 0, but {', '.join(missing)} is missing"
    return True, "exit 0"


def judge_signoff(results, key, reports, started, root):
    status = read_status(results, key)
    from_log = log_verdict(results, key)
    from_report = report_verdict(Path(reports[0]), started)
    if from_log != from_report:
        return False, f"log says SIGNOFF {from_log}, report says {from_report}"
    return from_log == "PASS" and status == 0, f"SIGNOFF {from_log}, exit {status}"


def pending_keys(path):
    if not path.is_file():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")}


def summarize(results, root, pending):
    started_file = results / STARTED
    started = started_file.stat().st_mtime if started_file.is_file() else None
    listed = pending_keys(pending)
    rows = []
    for key, criterion, kind, reports, rows_of_pending in CRITERIA:
        reports = [str(root / report) for report in reports]
        judge = judge_signoff if kind == "signoff" else judge_step
        try:
            passed, detail = judge(results, key, reports, started, root)
        except (OSError, ResultError) as error:
            passed, detail = False, str(error)
        known = [row for row in rows_of_pending if row in listed]
        if not passed and known:
            detail += f"; listed in signoff/pending as {', '.join(known)}"
        rows.append((key, criterion, "PASS" if passed else "FAIL", detail, reports))
    return rows


def render(rows, root, results):
    lines = []
    width = max(len(row[0]) for row in rows)
    for key, criterion, verdict, detail, reports in rows:
        cited = ", ".join(shown(path, root) for path in reports + [results / f"{key}.log"])
        lines.append(f"{verdict:<4}  {key:<{width}}  {criterion}")
        lines.append(f"{'':<4}  {'':<{width}}  {detail}; report {cited}")
    failed = sum(1 for row in rows if row[2] != "PASS")
    if failed:
        lines.append(f"EXIT CRITERIA FAIL: {failed} of {len(rows)} not met")
    else:
        lines.append(f"EXIT CRITERIA PASS: all {len(rows)} met")
    return "\n".join(lines) + "\n", failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True, help="folder of the steps' result files")
    parser.add_argument("--root", type=Path, default=Path.cwd())
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    root = Path(os.path.abspath(arguments.root))
    text, failed = render(summarize(arguments.results, root, arguments.pending), root, arguments.results)
    print(text, end="")
    if arguments.output:
        arguments.output.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
