#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py  PNG picture of a placed DEF
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import subprocess
import sys
import struct
import tempfile
import zlib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef"]
PIXELS = 640
SIZE_LIMIT = 300 * 1024


def recompress(path):
    data = open(path, "rb").read()
    position = 8
    chunks = []
    image = b""
    while position < len(data):
        length = struct.unpack(">I", data[position:position + 4])[0]
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IDAT":
            image += body
        elif kind != b"IEND":
            chunks.append((kind, body))
    chunks.append((b"IDAT", zlib.compress(zlib.decompress(image), 9)))
    chunks.append((b"IEND", b""))
    with open(path, "wb") as handle:
        handle.write(data[:8])
        for kind, body in chunks:
            handle.write(struct.pack(">I", len(body)) + kind + body)
            handle.write(struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description="Picture of a placed DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--pixels", type=int, default=PIXELS)
    parser.add_argument("--area", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, TECH_LEF)]
    lefs += [os.path.join(PLATFORM, name) for name in CELL_LEFS]
    lefs += args.lef
    for path in lefs + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: missing input {path}")

    area = "-area {{{} {} {} {}}}".format(*args.area) if args.area else ""
    script = [f"read_lef {path}" for path in lefs]
    script += [
        f"read_def {args.def_file}",
        "set block [ord::get_db_block]",
        "foreach net [$block getNets] {",
        "  if {[$net isSpecial]} {",
        "    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }",
        "    foreach bterm [$net getBTerms] { foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin } }",
        "  }",
        "}",
        "set die [$block getDieArea]",
        "set micron [$block getDbUnitsPerMicron]",
        "set width [expr {double([$die dx]) / $micron}]",
        *([f"set width {args.area[2] - args.area[0]}"] if args.area else []),
        f"set resolution [expr {{$width / {args.pixels}}}]",
        f"save_image -resolution $resolution {area} {args.output}",
    ]

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
        script_path = handle.name
    try:
        result = subprocess.run([args.openroad, "-no_init", "-exit", script_path],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script_path)
    if result.returncode != 0 or not os.path.isfile(args.output):
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"layout_picture: no picture of {args.level}")

    recompress(args.output)
    size = os.path.getsize(args.output)
    if size > SIZE_LIMIT:
        os.unlink(args.output)
        sys.exit(f"layout_picture: {args.output} is {size // 1024} KB, over {SIZE_LIMIT // 1024} KB")
    print(f"{args.level}: {args.output} ({size // 1024} KB)")


if __name__ == "__main__":
    main()
