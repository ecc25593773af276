#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import math
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7sc7p5t_28_L_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeram_256x64.lef"]

SLICE_UTILIZATION_PCT = 63.0
ROUTED_TOLERANCE_PCT  = 1.0
SLVT_SHARE_PCT        = 28.0
CHANNEL_UM = 12.0
TOLERANCE_UM = 0.002
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SLICE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
MACRO_MASTER = "fakeram_256x64"
SLICE_MASTER = "tau_slice"
SCAN_MASTER = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|HB)")

# Orientation of the slice macros: run buffer 0 (north) and 1 (south), by the
# side of the pair. The left macro of a pair has its pins on its right edge.
SLICE_MACRO_ORIENTATIONS = {(0, 0): "FN", (0, 1): "N", (1, 0): "S", (1, 1): "FS"}


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================
def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for key in ("CORE_AREA", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if key not in settings:
            raise CheckError(f"{path} has no {key}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}

    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match:
        raise CheckError("DEF has no UNITS")
    unit = float(match.group(1))

    match = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not match:
        raise CheckError("DEF has no DIEAREA")
    points = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["die"] = points

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        placed = None
        if match:
            placed = (int(match.group(2)) / unit, int(match.group(3)) / unit, match.group(4))
        components[words[1]] = {"master": words[2], "placed": placed}
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": sorted({layer[0] for layer in layers}),
            "location": (int(placed.group(2)) / unit, int(placed.group(3)) / unit) if placed else None,
        }
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    design["nets"] = nets
    return design


# ============================================================================
# Geometry
# ============================================================================
def polygon_area(points):
    total = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def parse_area(value):
    numbers = [float(word) for word in value.split()]
    if len(numbers) == 4:
        x1, y1, x2, y2 = numbers
        return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(numbers) >= 8 and len(numbers) % 2 == 0:
        return list(zip(numbers[0::2], numbers[1::2]))
    raise CheckError(f"cannot read area '{value}'")


def footprint(component, sizes):
    master = component["master"]
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    if component["placed"] is None:
        raise CheckError(f"unplaced instance of {master}")
    x, y, orientation = component["placed"]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def bbox(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def instance_number(name, word):
    match = re.search(word + r"[^0-9.]*([0-9]+)", name)
    if not match:
        raise CheckError(f"no number in instance name {name}")
    return int(match.group(1))


# ============================================================================
# Checks
# ============================================================================
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1


def check_slvt(report, design):
    cells = [component["master"] for component in design["components"].values()
             if not component["master"].startswith(("FILLER", "TAPCELL", "fakeram", "tau_slice", "DECAP"))]
    if not cells:
        raise CheckError("no standard cells in the layout")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    report.item(share <= SLVT_SHARE_PCT, "SLVT share",
                f"{share:.1f}% of {len(cells)} cells (at most {SLVT_SHARE_PCT:.0f}%)")


def check_routed_utilization(report, level, design, sizes, settings):
    core = polygon_area(parse_area(settings["CORE_AREA"]))
    used = 0.0
    for component in design["components"].values():
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        x1, y1, x2, y2 = footprint(component, sizes)
        used += (x2 - x1) * (y2 - y1)
    percent = 100.0 * used / core
    if level == "tau_slice":
        detail = (f"{percent:.1f}% of {core:.0f} um2 routed, against {SLICE_UTILIZATION_PCT:.0f}% "
                  f"within {ROUTED_TOLERANCE_PCT:.0f} point")
        key = f"routed_utilization_{level}"
        if abs(percent - SLICE_UTILIZATION_PCT) > ROUTED_TOLERANCE_PCT and key in report.pending:
            print(f"MISS  {'utilization':<28} {detail}, listed as {key}")
        else:
            report.item(abs(percent - SLICE_UTILIZATION_PCT) <= ROUTED_TOLERANCE_PCT, "utilization", detail)
    else:
        report.item(True, "utilization", f"{percent:.1f}% of {core:.0f} um2 routed (no target at the top)")


def check_utilization(report, level, design, sizes, settings):
    core = polygon_area(parse_area(settings["CORE_AREA"]))
    used = 0.0
    for component in design["components"].values():
        if component["master"].startswith(("FILLER",)):
            continue
        x1, y1, x2, y2 = footprint(component, sizes)
        used += (x2 - x1) * (y2 - y1)
    percent = 100.0 * used / core
    if level == "tau_slice":
        margin = SLICE_UTILIZATION_PCT - percent
        report.item(percent <= SLICE_UTILIZATION_PCT, "utilization",
                    f"{percent:.1f}% of {core:.0f} um2 at placement, {margin:.1f} points below the routed target of {SLICE_UTILIZATION_PCT:.0f}%")
    else:
        report.item(True, "utilization", f"{percent:.1f}% of {core:.0f} um2 (no target at the top)")


def check_halos(report, design, sizes, settings, master_name):
    halo_x = float(settings["MACRO_ROWS_HALO_X"].split()[0])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"].split()[0])
    macros = [footprint(item, sizes) for item in design["components"].values() if item["master"] == master_name]
    if not macros:
        raise CheckError(f"no {master_name} instances")
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in (MACRO_MASTER, SLICE_MASTER):
            continue
        x1, y1, x2, y2 = footprint(component, sizes)
        for mx1, my1, mx2, my2 in macros:
            if (x1 < mx2 + halo_x - TOLERANCE_UM and x2 > mx1 - halo_x + TOLERANCE_UM
                    and y1 < my2 + halo_y - TOLERANCE_UM and y2 > my1 - halo_y + TOLERANCE_UM):
                intruders.append(name)
                break
    detail = f"{len(intruders)} cells within {halo_x:.2f} x {halo_y:.2f} um of {len(macros)} macros"
    if intruders:
        detail += f", first {intruders[0]}"
    report.item(not intruders, "keep-outs", detail)


def check_layers(report, design, settings, limit):
    top = settings["MAX_ROUTING_LAYER"]
    report.item(LAYER_ORDER.index(top) <= LAYER_ORDER.index(limit), "routing layer setting",
                f"MAX_ROUTING_LAYER {top}, limit {limit}")
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            and any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit) for layer in pin["layers"])]
    report.item(not high, "signal pin layers",
                f"{len(high)} signal pins above {limit}" + (f", first {high[0]}" if high else ""))


def signal_pins(design):
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not pins:
        raise CheckError("DEF has no signal pins")
    unplaced = [name for name, pin in pins.items() if pin["location"] is None]
    if unplaced:
        raise CheckError(f"{len(unplaced)} pins unplaced, first {unplaced[0]}")
    return pins


def check_slice(report, design, sizes, settings):
    die_x1, die_y1, die_x2, die_y2 = bbox(design["die"])
    core_x1, core_y1, core_x2, core_y2 = bbox(parse_area(settings["CORE_AREA"]))

    # Macros: run buffer 0 north, run buffer 1 south, pin edges facing in pairs
    macros = {}
    for name, component in design["components"].items():
        if component["master"] == MACRO_MASTER:
            macros[instance_number(name, "bank")] = (name, component)
    report.item(sorted(macros) == list(range(16)), "macro count", f"{len(macros)} run buffer macros")
    misplaced = []
    turned = []
    for index, (name, component) in sorted(macros.items()):
        x1, y1, x2, y2 = footprint(component, sizes)
        buffer = index // 8
        side = (index % 8) % 2
        if buffer == 0 and abs(y2 - core_y2) > 0.1:
            misplaced.append(f"{index} not at the north edge")
        if buffer == 1 and abs(y1 - core_y1) > 0.1:
            misplaced.append(f"{index} not at the south edge")
        if component["placed"][2] != SLICE_MACRO_ORIENTATIONS[(buffer, side)]:
            turned.append(f"{index} is {component['placed'][2]}")
    report.item(not misplaced, "macro rows", "run buffer 0 north, 1 south" if not misplaced else ", ".join(misplaced))
    report.item(not turned, "macro orientation", "pin edges face across each pair channel" if not turned else ", ".join(turned))

    # Pins: all on the hub edge, crossbar link at its north end
    pins = signal_pins(design)
    off_edge = [name for name, pin in pins.items() if abs(pin["location"][0] - die_x2) > 0.5]
    report.item(not off_edge, "pin side", f"{len(pins)} signal pins on the east edge" if not off_edge
                else f"{len(off_edge)} off the east edge, first {off_edge[0]}")
    link = [pin["location"][1] for name, pin in pins.items() if name.startswith("xb_")]
    lanes = [pin["location"][1] for name, pin in pins.items() if name.startswith(("cur_", "map_"))]
    if not link or not lanes:
        raise CheckError("no crossbar or lane pins")
    report.item(min(link) > max(lanes), "crossbar corner",
                f"link pins {min(link):.1f} to {max(link):.1f} um, lanes {min(lanes):.1f} to {max(lanes):.1f} um")

    check_layers(report, design, settings, SLICE_TOP_LAYER)


def check_top(report, design, sizes, settings):
    die = design["die"]
    die_x1, die_y1, die_x2, die_y2 = bbox(die)
    report.item(len(die) == 6, "outline", f"{len(die)}-corner die, {polygon_area(die):.0f} um2")

    # Notch: the corner of the L that is not on the bounding box
    inner = [point for point in die if die_x1 + TOLERANCE_UM < point[0] < die_x2 - TOLERANCE_UM
             and die_y1 + TOLERANCE_UM < point[1] < die_y2 - TOLERANCE_UM]
    if len(inner) != 1:
        raise CheckError("cannot find the notch corner of the outline")
    notch_x, notch_y = inner[0]

    # Slices and channels
    slices = {}
    for name, component in design["components"].items():
        if component["master"] == SLICE_MASTER:
            slices[instance_number(name, "g_slice")] = (name, component, footprint(component, sizes))
    if not slices:
        raise CheckError("no slice instances")
    columns = sorted({round(box[0], 3) for _, _, box in slices.values()})
    rows = sorted({round(box[1], 3) for _, _, box in slices.values()})
    if len(columns) != 4 or len(rows) != 3:
        raise CheckError(f"slices on {len(columns)} columns and {len(rows)} rows, not 4 x 3")
    width, height = sizes[SLICE_MASTER]
    gaps = [columns[0] - die_x1, die_x2 - columns[-1] - width, rows[0] - die_y1]
    gaps += [columns[index + 1] - columns[index] - width for index in range(3)]
    gaps += [rows[index + 1] - rows[index] - height for index in range(2)]
    gaps += [die_y2 - rows[2] - height, notch_x - columns[0] - width, notch_y - rows[1] - height]
    widest = max(gaps)
    report.item(widest <= CHANNEL_UM + TOLERANCE_UM and min(gaps) > 0, "channel width",
                f"{min(gaps):.3f} to {widest:.3f} um, limit {CHANNEL_UM:.0f} um")

    hub = (columns[1] + width / 2, rows[1] + height / 2)
    occupied = {(columns.index(round(box[0], 3)), rows.index(round(box[1], 3))) for _, _, box in slices.values()}
    report.item((1, 1) not in occupied and len(occupied) == len(slices), "hub tile",
                f"tile (1,1) free for the hub, {len(occupied)} slice tiles")
    in_notch = [name for name, _, box in slices.values() if box[2] > notch_x and box[3] > notch_y]
    report.item(not in_notch, "notch", "no slice in the notch" if not in_notch else f"{in_notch[0]} in the notch")

    # Crossbar corner: the north-east corner in orientation N. No slice is
    # mirrored about the x axis, where its M4 and M6 pins cannot both meet
    # the top's tracks, so of N and FN the one that turns the corner nearer
    # the hub must be taken.
    facing = []
    for index, (name, component, box) in sorted(slices.items()):
        orientation = component["placed"][2]
        if orientation not in ("N", "FN"):
            facing.append(f"{index} ({orientation}, mirrored about x)")
            continue
        corner_x = box[2] if orientation == "N" else box[0]
        corner_y = box[3]
        nearest = min(math.dist((x, box[3]), hub) for x in (box[0], box[2]))
        if math.dist((corner_x, corner_y), hub) > nearest + 1.0:
            facing.append(f"{index} ({orientation})")
    report.item(not facing, "slice orientation", "every crossbar corner turned towards the hub" if not facing
                else "corner away from the hub: " + ", ".join(facing))

    # Pin sides
    pins = signal_pins(design)
    wrong = []
    for name, pin in pins.items():
        x, y = pin["location"]
        if name.startswith("cur_"):
            ok = abs(x - die_x1) < 0.5
        elif name.startswith("map_"):
            ok = abs(y - die_y1) < 0.5
        elif name == "rst_core_n":
            # South-west corner, where the lanes of both edges begin
            ok = abs(y - die_y1) < 0.5 and x < 10.0
        else:
            ok = abs(y - die_y2) < 0.5 and x < notch_x
        if not ok:
            wrong.append(name)
    report.item(not wrong, "pin sides", f"lanes west and south, {len(pins)} pins" if not wrong
                else f"{len(wrong)} on the wrong side, first {wrong[0]}")

    check_layers(report, design, settings, TOP_TOP_LAYER)


def check_chains(report, design):
    components = design["components"]
    flops = {name for name, component in components.items() if SCAN_MASTER.match(component["master"])}
    if not flops:
        raise CheckError("no scan flops")

    # Sinks of every net, and the output net of every flop and repeater
    sinks = {}
    output_net = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin.replace("\\", "")] = net
                sinks.setdefault(net, []).append(("PIN", pin.replace("\\", "")))
            elif instance in flops and pin == "QN":
                output_net[instance] = net
            elif instance in components and REPEATER.match(components[instance]["master"]) and pin == "Y":
                output_net[instance] = net
            else:
                sinks.setdefault(net, []).append((instance, pin))

    def next_stops(net):
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                if instance == "PIN" or (instance in flops and pin == "SI"):
                    stops.append((instance, pin))
                elif instance in components and REPEATER.match(components[instance]["master"]) and instance in output_net:
                    pending.append(output_net[instance])
        return stops

    chained = set()
    lengths = []
    for port in sorted(port_net):
        if not port.startswith("test_si["):
            continue
        index = port[len("test_si["):-1]
        stops = next_stops(port_net[port])
        if not any(instance in flops for instance, _ in stops):
            continue
        length = 0
        ends = False
        while True:
            flops_next = [instance for instance, pin in stops if instance in flops]
            ports_next = [pin for instance, pin in stops if instance == "PIN"]
            if f"test_so[{index}]" in ports_next:
                ends = True
            if len(flops_next) != 1 or flops_next[0] in chained:
                break
            chained.add(flops_next[0])
            length += 1
            stops = next_stops(output_net.get(flops_next[0]))
        lengths.append((index, length, ends))
    if not lengths:
        report.item(False, "scan chains", "no test_si bit starts a chain")
        return
    broken = [index for index, _, ends in lengths if not ends]
    longest = max(length for _, length, _ in lengths)
    report.item(not broken and len(chained) == len(flops), "scan chains",
                f"{len(lengths)} chains, {len(chained)} of {len(flops)} scan flops, longest {longest}"
                + (f", chain {broken[0]} does not reach test_so" if broken else ""))


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Placed layout against the floorplan and scan targets")
    parser.add_argument("--level", required=True, choices=["tau_slice", "tau_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending",
                        help="list whose row routed_utilization_LEVEL turns a routed utilization miss into a listed miss")
    parser.add_argument("--routed", action="store_true",
                        help="judge the routed layout: utilization at its target and the SLVT share")
    args = parser.parse_args()

    report = Report()
    report.pending = set()
    try:
        if args.routed:
            with open(args.pending) as handle:
                report.pending = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        settings = read_config(args.config)
        lefs = [os.path.join(PLATFORM_LEF, name) for name in DEFAULT_LEFS] + args.lef
        sizes = read_lef_sizes(lefs)
        if not os.path.isfile(args.def_file):
            raise CheckError(f"missing DEF {args.def_file}")
        design = read_def(args.def_file)
        if args.routed:
            check_routed_utilization(report, args.level, design, sizes, settings)
            check_slvt(report, design)
        else:
            check_utilization(report, args.level, design, sizes, settings)
        if args.level == "tau_slice":
            check_halos(report, design, sizes, settings, MACRO_MASTER)
            check_slice(report, design, sizes, settings)
        else:
            check_halos(report, design, sizes, settings, SLICE_MASTER)
            check_top(report, design, sizes, settings)
        check_chains(report, design)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {'input':<28} {error}")
        report.failures += 1

    print(f"{args.level}: {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
