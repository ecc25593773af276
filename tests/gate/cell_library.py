#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_library.py  Run-time cell models for every threshold flavour
# ----------------------------------------------------------------------------
"""Write one Verilog file of the PDK's cell models for RVT, LVT and SLVT."""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODULE_NAME = re.compile(r"\b(module\s+[A-Za-z0-9_]+_ASAP7_75t_)R\b")

# Every edge-triggered flop gets a small clock-to-output delay. Without it, a
# flop whose clock passes more zero-delay buffers than its neighbour's would
# take the neighbour's new value in the same time step.
FLOP_MODULE = re.compile(r"^module\s+(DFF|SDF)\w+ .*?^endmodule", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*buf\s*)(\((Q|QN),\s*int_fwire_IQN?\);)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--models", required=True, help="folder of the PDK's Verilog cell models")
    parser.add_argument("--output", required=True, help="merged model file to write")
    parser.add_argument("--flop-delay", default="0.01", help="clock-to-output delay of flops, in ns")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        sys.exit(f"cell models missing in {folder}: {missing or 'no RVT files'}")

    # LVT and SLVT models are RVT copies; the primitives carry include guards
    parts = []
    module_count = 0
    delayed_count = 0
    for flavour in FLAVOURS:
        for path in sources:
            text = path.read_text()
            text, count = FLOP_MODULE.subn(lambda match: delay_outputs(match.group(0), arguments.flop_delay), text)
            delayed_count += count
            renamed, count = MODULE_NAME.subn(rf"\g<1>{flavour}", text)
            module_count += count
            parts.append(f"// {path.name}, flavour {flavour}\n{renamed}\n`resetall\n")
    if module_count == 0 or delayed_count == 0:
        sys.exit("no cell module found to rename, or no flop to delay")

    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(parts))
    print(f"{output}: {module_count} cell models in {len(FLAVOURS)} flavours, "
          f"{delayed_count} flops with {arguments.flop_delay} ns to the output")


def delay_outputs(module_text, delay):
    delayed, count = FLOP_OUTPUT.subn(rf"\g<1>#({delay}) \g<2>", module_text)
    if count != 1:
        sys.exit(f"flop model without exactly one output buffer: {module_text.split('(')[0]}")
    return delayed


if __name__ == "__main__":
    main()
