#!/usr/bin/env python3
"""The slice's deck markers outside sign-off's draw, against the rules that
sign-off counts as stock.

Sign-off's drc check runs the kit's deck on a weighted draw of the die's
windows, and its draw never picks the windows over the slice's SRAM rows
(see drc_windows.py). This check stands in for those windows: it reads the
markers that the flow's KLayout deck found there (drc_window_clips.py's
markers.tsv, or a deck report, .lyrdb), and sets each rule with markers
against the rules that sign-off's own drc runs on this slice named as stock
(the rules of their violations.txt, whose markers sign-off does not judge).
The flow's deck and sign-off's differ, so --calibration names the markers
that the flow's deck finds in the windows that sign-off drew and passed;
their rules count as what sign-off does not judge there. A marker of any
other rule fails, and so do a report that can't be read and a sign-off
folder without its violations list.

Usage: drc_full_slice.py --report DECK.lyrdb|MARKERS.tsv [--calibration MARKERS.tsv]
       --signoff FOLDER [FOLDER...]
where MARKERS.tsv is drc_window_clips.py's list of the markers in the
windows that sign-off's draws left out.
"""
import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree


def markers(report):
    if report.endswith(".tsv"):
        return tsv_markers(report)
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"drc_full_slice: FAIL cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        sys.exit(f"drc_full_slice: FAIL no items section in {report}")
    counts = collections.Counter()
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            sys.exit(f"drc_full_slice: FAIL an item without a category in {report}")
        counts[category.strip("'")] += int(item.findtext("multiplicity") or 1)
    return counts


def tsv_markers(path):
    """Markers listed one a line, the rule first (drc_window_clips.py)."""
    counts = collections.Counter()
    try:
        with open(path) as listing:
            header = listing.readline().split("\t")
            if header[0] != "rule":
                sys.exit(f"drc_full_slice: FAIL {path} has no header line")
            for number, line in enumerate(listing, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    sys.exit(f"drc_full_slice: FAIL {path}:{number} has {len(fields)} fields")
                counts[fields[0]] += 1
    except OSError as error:
        sys.exit(f"drc_full_slice: FAIL cannot read {path}: {error}")
    return counts


def stock_rules(folders):
    rules = set()
    for folder in folders:
        path = os.path.join(folder, "drc", "violations.txt")
        if not os.path.isfile(path):
            sys.exit(f"drc_full_slice: FAIL no {path}")
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 5:
                    sys.exit(f"drc_full_slice: FAIL {path}:{number} is not a rule and a box")
                rules.add(fields[0])
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--calibration",
                        help="markers of the same deck in windows that sign-off drew and passed")
    args = parser.parse_args()
    counts = markers(args.report)
    stock = stock_rules(args.signoff)
    passed = set(markers(args.calibration)) if args.calibration else set()
    new = 0
    print(f"{'rule':<20} {'markers':>9}  kind")
    for rule in sorted(counts):
        if rule in stock:
            kind = "stock, as sign-off counts it"
        elif rule in passed:
            kind = "also in windows that sign-off passes"
        else:
            kind = "NOT STOCK"
            new += 1
        print(f"{rule:<20} {counts[rule]:>9}  {kind}")
    print(f"rules with markers: {len(counts)}, {new} outside the {len(stock)} stock rules "
          f"of {len(args.signoff)} sign-off runs" + (f" and the {len(passed)} rules of the calibration"
                                                      if args.calibration else ""))
    if new:
        print("drc_full_slice: FAIL markers of rules that sign-off judges")
        return 1
    print("drc_full_slice: PASS every rule with markers is one that sign-off does not judge"
          + (" or that the same deck marks in the windows sign-off passed" if args.calibration else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
