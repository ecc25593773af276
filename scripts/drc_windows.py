#!/usr/bin/env python3
"""Windows of the die that the sign-off deck has drawn over several runs.

The sign-off deck checks a share of a die's windows in a run, drawn with a
weight, and --seed draws others. Each run leaves one GDS clip a window in
its drc folder. This script reads the clips of the runs given, places each
on the die's grid of windows by the middle of its shapes (the median over
its layers of each layer's bounding box, the die's boundary layer left
out), prints the map of the windows drawn (# drawn, . not) and the count,
and with --require-all fails unless every window has been drawn.

Usage: drc_windows.py --die W H --grid COLS ROWS [--require-all]
       [--pending FILE [--row NAME]] FOLDER...
A miss counts as listed where the pending list has a row NAME.
where each FOLDER is a sign-off output folder (its drc/window*.gds).
Runs with $PYTHON_EXE, which has the klayout module.
"""
import argparse
import glob
import os
import statistics
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("drc_windows: no klayout module; run it with $PYTHON_EXE")

BOUNDARY = (235, 0)


def window_centre(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        xs.append((box.left + box.right) / 2)
        ys.append((box.bottom + box.top) / 2)
    if not xs:
        raise ValueError(f"{path}: no shapes outside the boundary layer")
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLS", "ROWS"))
    parser.add_argument("--require-all", action="store_true")
    parser.add_argument("--pending", help="pending list: a row named by --row lists the miss")
    parser.add_argument("--row", default="drc_windows_tau_slice")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    width, height = args.die
    cols, rows = args.grid
    drawn = {}
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            sys.exit(f"drc_windows: FAIL no window clips in {folder}/drc")
        for clip in clips:
            x, y = window_centre(clip)
            col = min(cols - 1, max(0, int(x / (width / cols))))
            row = min(rows - 1, max(0, int(y / (height / rows))))
            drawn.setdefault((col, row), set()).add(os.path.basename(folder))
    for row in range(rows - 1, -1, -1):
        print(f"{row:3d} " + "".join("#" if (col, row) in drawn else "." for col in range(cols)))
    total = cols * rows
    print(f"windows drawn: {len(drawn)} of {total} over {len(args.folders)} runs")
    if args.require_all and len(drawn) < total:
        missing = sorted(set((c, r) for c in range(cols) for r in range(rows)) - set(drawn))
        listed = False
        if args.pending:
            with open(args.pending) as handle:
                listed = args.row in {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        if listed:
            print(f"drc_windows: MISS {len(missing)} windows never drawn, first (col, row) {missing[0]}, "
                  f"listed as {args.row}")
            return 0
        print(f"drc_windows: FAIL {len(missing)} windows never drawn, first (col, row) {missing[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
