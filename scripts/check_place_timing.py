#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_place_timing.py  Placed timing held to the 5% target
# ----------------------------------------------------------------------------
import argparse
import pathlib
import sys

# Placed slack at the slow corner may be short of 0 by 5% of the 714 ps period
PERIOD_PS = 714.0
SETUP_FLOOR_PS = -0.05 * PERIOD_PS
HOLD_FLOOR_PS = 0.0
SLVT_CEILING_PCT = 28.0


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[words[0]] = float(words[1])
    return figures


def pending_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, type=pathlib.Path)
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        figures = read_summary(arguments.summary)
        rows = pending_rows(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL read {error}")
        return 1

    checks = [
        ("setup", "setup_ps", lambda value: value >= SETUP_FLOOR_PS, f">= {SETUP_FLOOR_PS:.1f} ps"),
        ("hold", "hold_ps", lambda value: value >= HOLD_FLOOR_PS, f">= {HOLD_FLOOR_PS:.1f} ps"),
        ("slvt", "slvt_pct", lambda value: value <= SLVT_CEILING_PCT, f"<= {SLVT_CEILING_PCT:.0f}%"),
    ]
    failures = 0
    for name, figure, meets, target in checks:
        if figure not in figures:
            print(f"FAIL {name} no {figure} in {arguments.summary}")
            failures += 1
            continue
        value = figures[figure]
        key = f"place_{name}_{arguments.level}"
        if meets(value):
            print(f"PASS {name} {value:g} against {target}")
        elif key in rows:
            print(f"MISS {name} {value:g} against {target}, listed as {key}: {rows[key]}")
        else:
            print(f"FAIL {name} {value:g} against {target}, not listed in {arguments.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
