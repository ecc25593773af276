#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_timing.py  Liberty view against the routed level at its ports
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


class PortTimingError(Exception):
    pass


# ============================================================================
# Wrapper around the view
# ============================================================================
def port_declarations(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        raise PortTimingError(f"{netlist}: module {module} not found")
    body = text[start.end():]
    end = body.find("endmodule")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([\w$]+)\s*;",
                              body[:end], re.M)
    if not declarations:
        raise PortTimingError(f"{netlist}: module {module} declares no ports")
    return [(direction, width or "", name) for direction, width, name in declarations]


def write_wrapper(netlist, module, wrapper_top, output):
    ports = port_declarations(netlist, module)
    names = [name for _, _, name in ports]
    lines = [f"module {wrapper_top} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {module} u_view (\n    {connections});", "endmodule", ""]
    Path(output).write_text("\n".join(lines))


# ============================================================================
# Port slacks
# ============================================================================
def read_slacks(path):
    rows = Path(path).read_text().splitlines()
    if not rows or rows[0].split("\t") != ["port", "direction", "setup_ps", "hold_ps"]:
        raise PortTimingError(f"{path}: no port slack table")
    slacks = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 4:
            raise PortTimingError(f"{path}:{number}: unparsed line: {row!r}")
        port, direction, setup, hold = fields
        slacks[port] = (direction, number_or_none(setup), number_or_none(hold))
    if not slacks:
        raise PortTimingError(f"{path}: no ports")
    return slacks


# An unconstrained port reads as a huge value or INF in the timer.
def number_or_none(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) >= 1e6 else value


def compare(layout, model):
    rows = []
    for port in sorted(set(layout) | set(model)):
        if port not in layout or port not in model:
            raise PortTimingError(f"port {port} is in only one of the two tables")
        direction, layout_setup, layout_hold = layout[port]
        _, model_setup, model_hold = model[port]
        rows.append((port, direction, layout_setup, model_setup, layout_hold, model_hold))
    return rows


def difference(first, second):
    if first is None or second is None:
        return None
    return second - first


# ============================================================================
# Summary
# ============================================================================
def summarize(corner, rows):
    summary = {"corner": corner, "ports": len(rows), "one_sided": []}
    for check, layout_index, model_index in (("setup", 2, 3), ("hold", 4, 5)):
        differences = []
        for row in rows:
            layout_value, model_value = row[layout_index], row[model_index]
            if (layout_value is None) != (model_value is None):
                summary["one_sided"].append((row[0], check, layout_value, model_value))
                continue
            delta = difference(layout_value, model_value)
            if delta is not None:
                differences.append((delta, row[0], row[1], layout_value, model_value))
        if not differences:
            raise PortTimingError(f"{corner}: no port is timed for {check}")
        differences.sort()
        summary[check] = {
            "timed": len(differences),
            "most_optimistic": differences[-1],
            "most_pessimistic": differences[0],
            "worst_layout": min(differences, key=lambda item: item[3]),
            "worst_model": min(differences, key=lambda item: item[4]),
        }
    return summary


def print_summary(summaries, output):
    print("corner  check  ports  layout worst          model worst           "
          "model - layout (min / max)", file=output)
    for summary in summaries:
        for check in ("setup", "hold"):
            entry = summary[check]
            layout_worst = entry["worst_layout"]
            model_worst = entry["worst_model"]
            print(f"{summary['corner']:<6}  {check:<5}  {entry['timed']:>5}  "
                  f"{layout_worst[3]:>8.1f} {layout_worst[1]:<12.12}  "
                  f"{model_worst[4]:>8.1f} {model_worst[1]:<12.12}  "
                  f"{entry['most_pessimistic'][0]:>+7.1f} ({entry['most_pessimistic'][1]}) / "
                  f"{entry['most_optimistic'][0]:>+7.1f} ({entry['most_optimistic'][1]})", file=output)
        for port, check, layout_value, model_value in summary["one_sided"]:
            print(f"{summary['corner']:<6}  {check:<5}  timed on one side only: {port} "
                  f"layout {layout_value} model {model_value}", file=output)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    report = commands.add_parser("compare")
    report.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "LAYOUT", "MODEL"),
                        required=True)
    report.add_argument("--output")
    arguments = parser.parse_args()

    try:
        if arguments.command == "wrapper":
            write_wrapper(arguments.netlist, arguments.module, arguments.top, arguments.output)
            return 0
        summaries = [summarize(name, compare(read_slacks(layout), read_slacks(model)))
                     for name, layout, model in arguments.corner]
    except (OSError, PortTimingError) as error:
        print(f"port timing: {error}", file=sys.stderr)
        return 1

    print_summary(summaries, sys.stdout)
    if arguments.output:
        with open(arguments.output, "w") as output:
            print_summary(summaries, output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
