#!/usr/bin/env python3
"""The kit's deck on the windows of a die that sign-off's draws left out.

Sign-off's drc check runs the deck on a weighted draw of the die's windows,
and for the slice that draw never picks the windows over its SRAM rows.
This script finds the windows that the given sign-off runs have not drawn
(their drc/window*.gds clips, placed as drc_windows.py places them), clips
the GDS to each such window with a margin, runs the flow's KLayout deck on
each clip, JOBS at a time, and keeps the markers whose middle lies inside
the window itself. It writes OUT/markers.tsv (rule, column, row, x, y) and
OUT/windows.tsv (column, row, markers), for drc_full_slice.py to judge.
With --drawn it clips the windows that sign-off drew instead: the same deck
on windows that sign-off passed shows which of its rules mark what
sign-off does not judge, since the flow's deck and sign-off's differ. A
deck run that fails or writes no report stops it.

Usage: drc_window_clips.py --gds G --die W H --grid C R --deck D --out DIR
       [--margin UM] [--jobs N] [--drawn] --signoff FOLDER...
Runs with a Python that has the klayout module.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

NUMBER_PAIR = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")


def drawn_windows(folders, width, height, cols, rows):
    drawn = set()
    for folder in folders:
        import glob
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            sys.exit(f"drc_window_clips: FAIL no window clips in {folder}/drc")
        for clip in clips:
            x, y = drc_windows.window_centre(clip)
            drawn.add((min(cols - 1, int(x / (width / cols))), min(rows - 1, int(y / (height / rows)))))
    return drawn


def write_clip(layout, top, box, path):
    clip_index = layout.clip(top.cell_index(), box)
    target = kdb.Layout()
    target.dbu = layout.dbu
    new_top = target.create_cell(top.name)
    new_top.copy_tree(layout.cell(clip_index))
    target.write(path)
    layout.delete_cell_rec(clip_index)


def run_deck(deck, clip, report):
    log = report + ".log"
    with open(log, "w") as out:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip}",
                                 "-rd", f"report_file={report}"], stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report):
        sys.exit(f"drc_window_clips: FAIL deck on {clip} (exit {status}, log {log})")


def inside_markers(report, window):
    x0, y0, x1, y1 = window
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"drc_window_clips: FAIL no items section in {report}")
    found = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        points = [(float(a), float(b)) for a, b in NUMBER_PAIR.findall(text)]
        if not rule or not points:
            sys.exit(f"drc_window_clips: FAIL an item without a rule or a place in {report}")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        if x0 <= x < x1 and y0 <= y < y1:
            found.append((rule, x, y))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--grid", nargs=2, type=int, required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--drawn", action="store_true",
                        help="clip the windows that sign-off drew instead, as the calibration of the deck")
    args = parser.parse_args()
    width, height = args.die
    cols, rows = args.grid
    drawn = drawn_windows(args.signoff, width, height, cols, rows)
    todo = [(c, r) for r in range(rows) for c in range(cols) if ((c, r) in drawn) == args.drawn]
    os.makedirs(args.out, exist_ok=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    jobs = []
    for col, row in todo:
        window = (col * width / cols, row * height / rows, (col + 1) * width / cols, (row + 1) * height / rows)
        box = kdb.DBox(max(0, window[0] - args.margin), max(0, window[1] - args.margin),
                       min(width, window[2] + args.margin), min(height, window[3] + args.margin))
        clip = os.path.abspath(os.path.join(args.out, f"window_{col}_{row}.gds"))
        write_clip(layout, top, box.to_itype(layout.dbu), clip)
        jobs.append((col, row, window, clip, clip[:-4] + ".lyrdb"))
    print(f"windows drawn by sign-off: {len(drawn)}; clipped here ({'drawn' if args.drawn else 'not drawn'}): "
          f"{len(jobs)}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        list(pool.map(lambda job: run_deck(args.deck, job[3], job[4]), jobs))
    with open(os.path.join(args.out, "markers.tsv"), "w") as markers, \
         open(os.path.join(args.out, "windows.tsv"), "w") as windows:
        markers.write("rule\tcolumn\trow\tx\ty\n")
        windows.write("column\trow\tmarkers\n")
        for col, row, window, clip, report in jobs:
            found = inside_markers(report, window)
            for rule, x, y in found:
                markers.write(f"{rule}\t{col}\t{row}\t{x:.4f}\t{y:.4f}\n")
            windows.write(f"{col}\t{row}\t{len(found)}\n")
    print(f"deck runs: {len(jobs)}; results in {args.out}/markers.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
