#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py  Picture of a static IR map by location
# ----------------------------------------------------------------------------
"""Draws the worst drop of the own static IR check in bins over the die."""

import argparse
import csv
import struct
import sys
import zlib

# Colour scale from no drop (dark blue) to the limit and over (red)
SCALE = [(0.00, (20, 30, 90)), (0.25, (30, 110, 200)), (0.50, (40, 180, 120)),
         (0.75, (230, 210, 40)), (1.00, (220, 40, 30))]


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True, help="node voltages of one rail and workload")
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    drops = {}
    width_um = height_um = 0.0
    with open(args.csv, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = args.supply - volts if args.rail == "VDD" else volts
            key = (int(x / args.bin), int(y / args.bin))
            drops[key] = max(drops.get(key, 0.0), drop)
            width_um = max(width_um, x)
            height_um = max(height_um, y)
    if not drops:
        sys.exit(f"ir_map: no node in {args.csv}")

    columns = int(width_um / args.bin) + 1
    lines = int(height_um / args.bin) + 1
    limit = args.limit / 100.0 * args.supply
    rows = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            drop = drops.get((column, line))
            row.extend((255, 255, 255) if drop is None else colour(drop / limit))
        rows.append(row)
    write_png(args.output, columns, lines, rows)
    worst = max(drops.values())
    print(f"{args.output}: {columns} x {lines} bins of {args.bin} um, worst {1000 * worst:.2f} mV "
          f"({100 * worst / args.supply:.2f}%), red at {args.limit}%")


if __name__ == "__main__":
    main()
