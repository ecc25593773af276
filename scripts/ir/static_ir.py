#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# static_ir.py  Static IR drop at 1.25 times both peak workloads
# ----------------------------------------------------------------------------
import argparse
import bisect
import csv
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ir_split  # noqa: E402
import layout_reader  # noqa: E402

SCRIPT_DIR = pathlib.Path(__file__).resolve().parent

# ============================================================================
# Supply, budget and workloads
# ============================================================================
# Drops are judged against the nominal 0.7 V of the typical corner, whose
# Liberty gives the power. The slow corner's 0.63 V already holds the 10%
# supply tolerance that the static drop is part of.
SUPPLY_V = 0.7
SCALE = 1.25
TOP_LIMIT_PCT = 2.5
SLICE_LIMIT_PCT = 0.5

ACCESSED_W = 3.0e-3
IDLE_W = 0.1e-3
MACROS_PER_BUFFER = 8

# About two fifths of a slice's cells carry the streaming entry in the
# distribute pass (read registers, transform, send register, crossbar), and
# random keys toggle half of those bits every cycle. Configuration, status
# counters and the idle sort and BIST units hardly toggle, so 0.2 transitions
# a cycle is taken for every net but the clocks.
ACTIVITY = 0.2

CORE_PERIOD_PS = 714
BUS_PERIOD_PS = 1428
TEST_PERIOD_PS = 10000

# Each crossing feeds the slice's M6 strap over the width of the top's M7 strap
CROSSING_UM = 0.544
PIN_UM = 0.288

# A macro's supply rails spread its current over its footprint, so its power
# is drawn at a grid of points over its box.
MACRO_POINTS = 4

NETS = ("VDD", "VSS")
SLICE_MASTER = "tau_slice"
MACRO_MASTER = "fakeram_256x64"
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(ValueError):
    pass


# ============================================================================
# Bump list
# ============================================================================
def read_bumps(path):
    """Feed points by net from the [power.sources] table of a TOML file."""
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from error
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict):
        raise InputError(f"{path}: no [power.sources] table")
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not isinstance(entries, list) or not entries:
            raise InputError(f"{path}: no feed points for {net}")
        points[net] = []
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise InputError(f"{path}: {net} entry {entry!r} is not [layer, x, y]")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


def check_on_wires(points, layout):
    """Every feed point must lie on a wire of its own net and layer."""
    for net, entries in points.items():
        wires = [wire for wire in layout.wires if wire.net == net]
        for layer, x, y in entries:
            under = [wire for wire in wires if wire.layer == layer and _inside((x, y), wire.box())]
            if not under:
                raise InputError(f"{net} feed point ({layer}, {x:g}, {y:g}) lies on no {layer} wire of {net}")


def _inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def feed_width(net, layer, x, y, layout):
    widths = [wire.width for wire in layout.wires
              if wire.net == net and wire.layer == layer and _inside((x, y), wire.box())]
    return min(widths)


def write_sources(path, rows):
    with open(path, "w") as stream:
        for x, y, size, volts in rows:
            stream.write(f"{x:.4f},{y:.4f},{size:.4f},{volts:.4f}\n")


# ============================================================================
# Slice feed at the top's M7 crossings
# ============================================================================
def slice_crossings(top, slice_size):
    """M6-to-M7 vias of the top over each slice, in the slice's own frame."""
    crossings = {}
    for component in top.components.values():
        if component.master != SLICE_MASTER:
            continue
        box = layout_reader.placed_box(component, slice_size)
        found = {net: [] for net in NETS}
        for via in top.vias:
            if via.net in NETS and via.layer == "M6" and _inside(via.point, box):
                found[via.net].append(layout_reader.to_local(component, slice_size, via.point))
        crossings[component.name] = found
    if not crossings:
        raise InputError("the top layout holds no slice")
    return crossings


def sparsest_copy(crossings):
    """The slice copy with the fewest crossings on either rail."""
    return min(sorted(crossings), key=lambda name: min(len(points) for points in crossings[name].values()))


def copy_crossings(top, slice_size):
    """M6-to-M7 vias over each slice: (local point, top point) by copy and net."""
    crossings = {}
    for component in top.components.values():
        if component.master != SLICE_MASTER:
            continue
        box = layout_reader.placed_box(component, slice_size)
        found = {net: [] for net in NETS}
        for via in top.vias:
            if via.net in NETS and via.layer == "M6" and _inside(via.point, box):
                found[via.net].append((layout_reader.to_local(component, slice_size, via.point), via.point))
        crossings[component.name] = found
    return crossings


def feed_master(net):
    return f"ir_feed_{net}"


def write_feed_lef(path):
    """One small M6 block per net whose pin sits on a crossing's via."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for net in NETS:
        name = feed_master(net)
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                  f"  SIZE {CROSSING_UM} BY {PIN_UM} ;", f"  PIN {net}", "    DIRECTION INOUT ;",
                  f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT", "      LAYER M6 ;",
                  f"        RECT 0 0 {CROSSING_UM} {PIN_UM} ;", "    END", f"  END {net}", f"END {name}"]
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


def slice_loads(block, power, macro_size, macro_watts):
    """Load points of the slice in its own frame: x, y and watts."""
    points = []
    for component in block.components.values():
        if component.name not in power:
            continue
        master, watts = power[component.name]
        if component.master == MACRO_MASTER:
            watts = macro_watts[component.name]
            left, bottom, right, top = layout_reader.placed_box(component, macro_size)
            share = watts / MACRO_POINTS ** 2
            for i in range(MACRO_POINTS):
                for j in range(MACRO_POINTS):
                    points.append((left + (i + 0.5) * (right - left) / MACRO_POINTS,
                                   bottom + (j + 0.5) * (top - bottom) / MACRO_POINTS, share))
        elif watts > 0:
            points.append((component.point[0], component.point[1], watts))
    if not points:
        raise InputError("the slice draws no power")
    return points


def crossing_shares(loads, crossings):
    """Watts at each crossing. A load's current rises to the nearest M6 pin of
    the net and runs along it to the nearest crossing on that pin."""
    rows = {}
    for index, ((x, y), _) in enumerate(crossings):
        rows.setdefault(y, []).append((x, index))
    levels = sorted(rows)
    for y in levels:
        rows[y].sort()
    shares = [0.0] * len(crossings)
    for x, y, watts in loads:
        row = rows[_nearest(levels, y)]
        position = bisect.bisect_left(row, (x, -1))
        candidates = row[max(position - 1, 0):position + 1]
        shares[min(candidates, key=lambda item: abs(item[0] - x))[1]] += watts
    return shares


def _nearest(values, target):
    position = bisect.bisect_left(values, target)
    candidates = values[max(position - 1, 0):position + 1]
    return min(candidates, key=lambda value: abs(value - target))


def slice_feeds(crossings, loads_by_workload):
    """Feed blocks on every crossing and their watts by workload."""
    feeds = []
    watts = {workload: {} for workload in loads_by_workload}
    for copy in sorted(crossings):
        number = re.search(r"(\d+)", copy)
        tag = number.group(1) if number else re.sub(r"\W", "_", copy)
        for net in NETS:
            points = crossings[copy][net]
            if not points:
                raise InputError(f"slice copy {copy} has no M7 crossing on {net}")
            for workload, loads in loads_by_workload.items():
                for index, share in enumerate(crossing_shares(loads, points)):
                    watts[workload][f"ir_feed_{tag}_{net}_{index}"] = share
            for index, (_, (x, y)) in enumerate(points):
                feeds.append([f"ir_feed_{tag}_{net}_{index}", feed_master(net), net,
                              round(x - CROSSING_UM / 2, 4), round(y - PIN_UM / 2, 4)])
    return feeds, watts


# ============================================================================
# Tiles of the top
# ============================================================================
def tiles(top, slice_size):
    """Tile boxes by name: the slices' own, and the free tile inside the outline (the hub)."""
    boxes = {}
    for component in top.components.values():
        if component.master == SLICE_MASTER:
            number = re.search(r"(\d+)", component.name)
            label = f"slice {number.group(1)}" if number else component.name
            boxes[label] = layout_reader.placed_box(component, slice_size)
    if not boxes:
        raise InputError("the top layout holds no slice")
    columns = sorted({box[0] for box in boxes.values()})
    rows = sorted({box[1] for box in boxes.values()})
    width, height = slice_size
    taken = {(box[0], box[1]) for box in boxes.values()}
    free = 0
    for x in columns:
        for y in rows:
            box = (x, y, x + width, y + height)
            if (x, y) in taken or not layout_reader.box_inside_polygon(box, top.outline):
                continue
            free += 1
            boxes["hub" if free == 1 else f"hub {free}"] = box
    positions = {}
    for label, box in boxes.items():
        positions[label] = (columns.index(box[0]) if box[0] in columns else -1,
                            rows.index(box[1]) if box[1] in rows else -1)
    return boxes, positions


def tile_of(point, boxes):
    for label, box in boxes.items():
        if _inside(point, box):
            return label
    return "channels"


# ============================================================================
# Solver results
# ============================================================================
def read_voltages(path):
    """Rows of the solver's voltage file: (instance, x, y, volts)."""
    if not path.exists():
        raise InputError(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(VOLTAGE_HEADER):
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}") from error
    if not rows:
        raise InputError(f"{path} has no voltages")
    return rows


def read_power(path):
    if not path.exists():
        raise InputError(f"{path} is missing")
    power = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "master", "watts"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 3:
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                power[row[0]] = (row[1], float(row[2]))
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}") from error
    if not power:
        raise InputError(f"{path} lists no instance")
    return power


def worst_drops(rows, net, supply, boxes=None):
    """Worst drop (volts, instance, x, y) by tile, or over all rows without tiles."""
    worst = {}
    for instance, x, y, volts in rows:
        drop = supply - volts if net == "VDD" else volts
        label = tile_of((x, y), boxes) if boxes else "all"
        if label not in worst or drop > worst[label][0]:
            worst[label] = (drop, instance, x, y)
    return worst


# ============================================================================
# Solver runs
# ============================================================================
def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text == "" or re.search(r"[\s{}\\\[\]$\"]", text):
        return "{" + text + "}"
    return text


def write_job(path, settings):
    lines = [f"set {name} {tcl_word(value)}" for name, value in settings.items()]
    lines.append(f"source {tcl_word(SCRIPT_DIR / 'static_ir.tcl')}")
    path.write_text("\n".join(lines) + "\n")


def run_solver(openroad, threads, folder, settings):
    folder.mkdir(parents=True, exist_ok=True)
    job = folder / "job.tcl"
    write_job(job, settings)
    started = time.monotonic()
    with open(folder / "openroad.log", "w") as log:
        status = subprocess.run([openroad, "-no_init", "-threads", str(threads), "-exit", str(job)],
                                stdout=log, stderr=subprocess.STDOUT, cwd=folder).returncode
    seconds = time.monotonic() - started
    text = (folder / "openroad.log").read_text(errors="replace")
    if status != 0 or re.search(r"^\[ERROR ", text, re.M) or re.search(r"^Error: ", text, re.M):
        raise InputError(f"the solver failed in {folder} (exit {status}); see openroad.log")
    return seconds


def fingerprint(paths, settings):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(str(path).encode())
        digest.update(pathlib.Path(path).read_bytes())
    digest.update(json.dumps(settings, sort_keys=True, default=str).encode())
    return digest.hexdigest()


# ============================================================================
# Levels
# ============================================================================
def platform_files(platform):
    lef = platform / "lef"
    lib = platform / "lib" / "NLDM"
    lefs = [lef / "asap7_tech_1x_201209.lef"] + [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(lib.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise InputError(f"no typical Liberty for {group} {vt} in {lib}")
            libs.append(found[0])
        seq = sorted(lib.glob(f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib"))
        if not seq:
            raise InputError(f"no typical sequential Liberty for {vt} in {lib}")
        libs.append(seq[0])
    rc = platform / "setRC.tcl"
    for path in lefs + [rc]:
        if not path.exists():
            raise InputError(f"{path} is missing")
    return lefs, libs, rc


def macro_banks(layout):
    banks = {}
    for component in layout.components.values():
        if component.master == MACRO_MASTER:
            match = re.search(r"g_bank\D*(\d+)", component.name)
            if not match:
                raise InputError(f"macro {component.name} has no bank number")
            banks[int(match.group(1))] = component.name
    if sorted(banks) != list(range(2 * MACROS_PER_BUFFER)):
        raise InputError(f"the slice holds banks {sorted(banks)}, not 0 to {2 * MACROS_PER_BUFFER - 1}")
    return banks


def slice_workloads(banks):
    """Macro power of the slice in each workload, before the 1.25 factor."""
    def powers(accessed):
        return {name: ACCESSED_W if bank in accessed else IDLE_W for bank, name in banks.items()}

    # The distribute pass reads buffer P and writes buffer Q, one macro each.
    return {
        "distribute": powers({0, MACROS_PER_BUFFER}),
        "bist_buffer0": powers(set(range(MACROS_PER_BUFFER))),
        "bist_buffer1": powers(set(range(MACROS_PER_BUFFER, 2 * MACROS_PER_BUFFER))),
    }


def top_workloads(top, slice_logic_w, banks):
    macro_w = {name: sum(watts.values()) for name, watts in slice_workloads(banks).items()}
    slices = [component.name for component in top.components.values() if component.master == SLICE_MASTER]
    return {
        "distribute": {name: slice_logic_w + macro_w["distribute"] for name in slices},
        "bist": {name: slice_logic_w + macro_w["bist_buffer0"] for name in slices},
    }


def dict_words(mapping):
    words = []
    for key, value in mapping.items():
        words += [key, value]
    return words


def solve_level(arguments, name, def_path, lefs, libs, rc, clocks, cases, workloads, sources, files,
                feeds=(), networks=()):
    folder = arguments.out / name
    settings = {
        "ir_lefs": [str(path) for path in lefs],
        "ir_libs": [str(path) for path in libs],
        "ir_def": str(def_path),
        "ir_rc": str(rc),
        "ir_upper_resistance": arguments.upper_resistance,
        "ir_clocks": clocks,
        "ir_cases": cases,
        "ir_activity": arguments.activity,
        "ir_scale": SCALE,
        "ir_nets": ["VDD", SUPPLY_V, "VSS", 0.0],
        "ir_workloads": [item for workload, powers in workloads.items()
                         for item in (workload, dict_words({key: f"{value:.6e}" for key, value in powers.items()}))],
        "ir_sources": dict_words({net: str(path) for net, path in sources.items()}),
        "ir_feeds": list(feeds),
        "ir_networks": list(networks),
        "ir_out": str(folder),
    }
    stamp = fingerprint([def_path] + [path for path in sources.values()] + files, settings)
    stamp_file = folder / "inputs.sha256"
    if arguments.reuse and stamp_file.exists() and stamp_file.read_text().strip() == stamp:
        print(f"{name}: results reused from {folder}")
        return folder, 0.0
    if stamp_file.exists():
        stamp_file.unlink()
    seconds = run_solver(arguments.openroad, arguments.threads, folder, settings)
    stamp_file.write_text(stamp + "\n")
    return folder, seconds


# ============================================================================
# Report
# ============================================================================
def report_rows(level, folder, workloads, limit_pct, boxes=None, positions=None, exclude=()):
    rows = []
    for workload in workloads:
        for net in NETS:
            supply = SUPPLY_V
            voltages = [row for row in read_voltages(folder / f"{workload}.{net}.csv") if row[0] not in exclude]
            drops = worst_drops(voltages, net, supply, boxes)
            labels = list(boxes) + ["channels"] if boxes else ["all"]
            for label in labels:
                if label not in drops:
                    continue
                drop, instance, x, y = drops[label]
                percent = 100 * drop / supply
                rows.append({
                    "level": level, "net": net, "workload": workload, "tile": label,
                    "position": positions.get(label) if positions else None,
                    "drop_mv": 1e3 * drop, "drop_pct": percent, "limit_pct": limit_pct,
                    "pass": percent <= limit_pct, "at": instance, "x": x, "y": y,
                })
    return rows


def print_table(rows):
    print(f"{'level':6} {'rail':4} {'peak':13} {'tile':12} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  result  worst at")
    for row in rows:
        tile = row["tile"]
        if row["position"]:
            tile = f"{tile} {row['position'][0]},{row['position'][1]}"
        verdict = "PASS" if row["pass"] else "FAIL"
        print(f"{row['level']:6} {row['net']:4} {row['workload']:13} {tile:12} {row['drop_mv']:8.2f} "
              f"{row['drop_pct']:7.2f} {row['limit_pct']:8.2f}  {verdict:6}  {row['at']} ({row['x']:.1f}, {row['y']:.1f})")


def power_summary(level, folder, workloads, activity):
    power = read_power(folder / "power.tsv")
    logic = sum(watts for master, watts in power.values() if master not in (MACRO_MASTER, SLICE_MASTER))
    lines = [f"{level}: logic {1e3 * logic:.2f} mW from the layout at an activity of {activity:g}"]
    for workload, overrides in workloads.items():
        # A feed block draws on one rail only, so a rail's feeds carry the slices' power
        drawn = sum(watts for name, watts in overrides.items() if not name.startswith("ir_feed_")
                    or name.split("_")[3] == NETS[0])
        total = SCALE * (logic + drawn)
        lines.append(f"{level}: {workload} {1e3 * total:.1f} mW at {SCALE} times peak")
    return logic, lines


# ============================================================================
# Level runs
# ============================================================================
def run_slice(arguments, lefs, libs, rc, crossings, copy, banks):
    """The slice alone, fed at the top's M7 crossings of one copy."""
    feed = {}
    for net in NETS:
        feed[net] = arguments.out / f"slice.{net}.vsrc"
        volts = SUPPLY_V if net == "VDD" else 0.0
        write_sources(feed[net], [(x, y, CROSSING_UM, volts) for x, y in crossings[net]])
    loads = slice_workloads(banks)
    folder, seconds = solve_level(
        arguments, "slice", arguments.slice_def,
        lefs + [arguments.platform / "lef" / f"{MACRO_MASTER}.lef"],
        libs + [arguments.platform / "lib" / "NLDM" / f"{MACRO_MASTER}.lib"], rc,
        [["clk", CORE_PERIOD_PS]], [["test_se", 0]], loads, feed, [SCRIPT_DIR / "static_ir.tcl"])
    logic, lines = power_summary("slice", folder, loads, arguments.activity)
    print(f"slice: fed at the {len(crossings['VDD'])} VDD and {len(crossings['VSS'])} VSS "
          f"M7 crossings of {copy}; solved in {seconds:.0f} s")
    print("\n".join(lines))
    return logic, read_power(folder / "power.tsv"), report_rows("slice", folder, loads, arguments.slice_limit_pct)


def run_top(arguments, lefs, libs, rc, top, bumps, block, slice_power, banks, boxes, positions):
    """The top, fed at the bumps, with each slice's current drawn at its M7 crossings."""
    feed = {}
    for net in NETS:
        feed[net] = arguments.out / f"top.{net}.vsrc"
        volts = SUPPLY_V if net == "VDD" else 0.0
        write_sources(feed[net], [(x, y, feed_width(net, layer, x, y, top), volts) for layer, x, y in bumps[net]])

    # Slice current at the crossings
    macro_lef = arguments.platform / "lef" / f"{MACRO_MASTER}.lef"
    macro_size = layout_reader.read_macro_size(macro_lef, MACRO_MASTER)
    macro_watts = slice_workloads(banks)
    loads = {"distribute": slice_loads(block, slice_power, macro_size, macro_watts["distribute"]),
             "bist": slice_loads(block, slice_power, macro_size, macro_watts["bist_buffer0"])}
    crossings = copy_crossings(top, arguments.slice_size)
    feeds, feed_watts = slice_feeds(crossings, loads)
    workloads = {}
    for workload, points in loads.items():
        slice_total = sum(watts for _, _, watts in points)
        workloads[workload] = {name: 0.0 for name in crossings}
        workloads[workload].update(feed_watts[workload])
        for net in NETS:
            drawn = sum(watts for name, watts in feed_watts[workload].items() if f"_{net}_" in name)
            if abs(drawn - len(crossings) * slice_total) > 1e-9 * len(crossings):
                raise InputError(f"{workload} {net}: crossings draw {drawn:.6f} W of {len(crossings) * slice_total:.6f}")
    feed_lef = arguments.out / "feeds.lef"
    write_feed_lef(feed_lef)

    folder, seconds = solve_level(
        arguments, "top", arguments.top_def, lefs + [arguments.slice_lef, feed_lef], libs, rc,
        [["clk_core", CORE_PERIOD_PS], ["clk_bus", BUS_PERIOD_PS], ["test_clk", TEST_PERIOD_PS]],
        [["test_mode", 0], ["test_se", 0]], workloads, feed,
        [arguments.slice_lef, arguments.slice_def, SCRIPT_DIR / "static_ir.tcl"],
        feeds, arguments.networks)
    _, lines = power_summary("top", folder, workloads, arguments.activity)
    print(f"top: fed at {sum(len(points) for points in bumps.values())} points of {arguments.bumps}; "
          f"each slice drawn at its {len(feeds) // (2 * len(crossings))} M7 crossings a rail on average; "
          f"solved in {seconds:.0f} s")
    print("\n".join(lines))
    return folder, report_rows("top", folder, workloads, arguments.top_limit_pct, boxes, positions, set(crossings))


def hierarchy_rows(rows, limit_pct):
    """Top drop at each slice's pins plus the slice's own drop, by rail."""
    own = {}
    for row in rows:
        if row["level"] == "slice":
            workload = "bist" if row["workload"].startswith("bist") else row["workload"]
            key = (workload, row["net"])
            own[key] = max(own.get(key, 0.0), row["drop_pct"])
    summed = []
    for row in rows:
        if row["level"] != "top" or not row["tile"].startswith("slice"):
            continue
        extra = own[(row["workload"], row["net"])]
        percent = row["drop_pct"] + extra
        summed.append(dict(row, level="both", drop_pct=percent, drop_mv=percent * SUPPLY_V * 10,
                           limit_pct=limit_pct, **{"pass": percent <= limit_pct}))
    return summed


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True, type=pathlib.Path)
    parser.add_argument("--slice-def", required=True, type=pathlib.Path)
    parser.add_argument("--slice-lef", required=True, type=pathlib.Path)
    parser.add_argument("--bumps", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--activity", type=float, default=ACTIVITY)
    parser.add_argument("--upper-resistance", type=float, default=1.0e-2,
                        help="M8 and M9 resistance for set_layer_rc, in kOhm per um of minimum width")
    parser.add_argument("--top-limit-pct", type=float, default=TOP_LIMIT_PCT)
    parser.add_argument("--slice-limit-pct", type=float, default=SLICE_LIMIT_PCT)
    parser.add_argument("--slice-copy", help="slice instance whose M7 crossings feed the slice run")
    parser.add_argument("--reuse", action="store_true", help="keep solver results whose inputs are unchanged")
    parser.add_argument("--levels", choices=("both", "slice"), default="both")
    parser.add_argument("--hierarchy-limit-pct", type=float, default=TOP_LIMIT_PCT + SLICE_LIMIT_PCT)
    parser.add_argument("--split", type=pathlib.Path,
                        help="write the drop split by layer along the worst paths of the bist peak to this file")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"),
                        help="list whose rows ir_peak_tau_LEVEL turn that level's rows over the limit into listed misses")
    arguments = parser.parse_args()
    for name in ("top_def", "slice_def", "slice_lef", "bumps", "out", "platform"):
        setattr(arguments, name, pathlib.Path(os.path.abspath(getattr(arguments, name))))

    try:
        for path in (arguments.top_def, arguments.slice_def, arguments.slice_lef, arguments.bumps):
            if not path.exists():
                raise InputError(f"{path} is missing")
        lefs, libs, rc = platform_files(arguments.platform)
        top = layout_reader.read_def(arguments.top_def)
        block = layout_reader.read_def(arguments.slice_def)
        slice_size = layout_reader.read_macro_size(arguments.slice_lef, SLICE_MASTER)
        arguments.slice_size = slice_size
        arguments.networks = ["bist"] if arguments.split else []
        bumps = read_bumps(arguments.bumps)
        check_on_wires(bumps, top)
        banks = macro_banks(block)
        crossings = slice_crossings(top, slice_size)
        copy = arguments.slice_copy or sparsest_copy(crossings)
        if copy not in crossings or not all(crossings[copy].values()):
            raise InputError(f"slice copy {copy} has no M7 crossings on both rails")
        boxes, positions = tiles(top, slice_size)
    except (OSError, InputError, layout_reader.LayoutError) as error:
        print(f"FAIL read {error}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    try:
        _, slice_power, rows = run_slice(arguments, lefs, libs, rc, crossings[copy], copy, banks)
        if arguments.levels == "both":
            folder, top_rows = run_top(arguments, lefs, libs, rc, top, bumps, block, slice_power, banks,
                                       boxes, positions)
            rows += top_rows + hierarchy_rows(rows + top_rows, arguments.hierarchy_limit_pct)
            if arguments.split:
                ir_split.write_split(folder, "bist", top, boxes, positions, arguments.split,
                                     arguments.top_def.name)
    except (OSError, InputError, ir_split.SplitError) as error:
        print(f"FAIL solve {error}")
        return 1

    print(f"Supply {SUPPLY_V} V (typical corner); drops in % of the supply.")
    print_table(rows)
    (arguments.out / "ir_drop.json").write_text(json.dumps(rows, indent=1) + "\n")
    try:
        listed = pending_keys(arguments.pending)
    except OSError as error:
        print(f"FAIL read {error}")
        return 1
    over = [row for row in rows if not row["pass"]]
    failures = 0
    for level in sorted({row["level"] for row in over}):
        count = sum(row["level"] == level for row in over)
        key = f"ir_peak_tau_{'top' if level == 'both' else level}"
        if key in listed:
            print(f"MISS static IR {level}: {count} rows over their limit, listed as {key}")
        else:
            print(f"FAIL static IR {level}: {count} rows over their limit, not listed in {arguments.pending}")
            failures += count
    print(f"{'FAIL' if failures else 'PASS'} static IR: {len(over)} of {len(rows)} rows over their limit, "
          f"{len(over) - failures} of them on the pending list")
    return 1 if failures else 0


def pending_keys(path):
    return {line.split()[0] for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")}


if __name__ == "__main__":
    sys.exit(main())
