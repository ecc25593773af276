# ----------------------------------------------------------------------------
# ir_split.py  Static drop split by layer along the worst paths
# ----------------------------------------------------------------------------
import array
import re
import shutil
import struct
import subprocess

SUPPLY_V = 0.7
NETS = ("VDD", "VSS")
NODE = re.compile(r"(ITerm)?Node_(M\d+)_(-?\d+)_(-?\d+)$", re.I)

# Report columns, from the bump down to a cell's pin
COLUMNS = ["M9", "M8-M9", "M8", "M7-M8", "M7", "M6-M7", "M6", "M5-M6", "M5", "M2-M5", "M2", "M1-M2", "M1", "pin"]


class SplitError(ValueError):
    pass


# ============================================================================
# Network and solution
# ============================================================================
def read_network(path):
    """Resistors, sinks and sources of a network written by write_pg_spice."""
    names = {}
    first = array.array("i")
    second = array.array("i")
    ohms = array.array("d")
    sinks = {}
    sources = {}

    def index(name):
        key = name.lower()
        if key not in names:
            names[key] = len(names)
        return names[key]

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line[0] in "*.":
                continue
            fields = line.split()
            kind = fields[0][0].upper()
            if kind not in "RIV":
                raise SplitError(f"{path}:{number}: unexpected element {fields[0]}")
            try:
                if kind == "R":
                    first.append(index(fields[1]))
                    second.append(index(fields[2]))
                    ohms.append(float(fields[3].split("=", 1)[1]))
                elif kind == "I":
                    sinks[index(fields[1])] = float(fields[4])
                else:
                    sources[index(fields[1])] = float(fields[4])
            except (IndexError, ValueError) as error:
                raise SplitError(f"{path}:{number}: cannot read '{line.strip()[:60]}'") from error
    if not first or not sinks or not sources:
        raise SplitError(f"{path}: no resistors, sinks or sources")
    return names, first, second, ohms, sinks, sources


def solve(path, folder):
    """Node voltages of the network by the circuit simulator's operating point."""
    simulator = shutil.which("ngspice")
    if not simulator:
        raise SplitError("the circuit simulator (ngspice) is not installed")
    deck = folder / f"{path.stem}.op.sp"
    with open(path) as source, open(deck, "w") as target:
        for line in source:
            if line.upper().startswith((".SAVE", ".OP", ".END", ".OPTION")):
                continue
            target.write(line)
        target.write(".options klu\n.op\n.end\n")
    raw = folder / f"{path.stem}.raw"
    log = folder / f"{path.stem}.ngspice.log"
    with open(log, "w") as stream:
        status = subprocess.run([simulator, "-b", "-r", str(raw), str(deck)], stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not raw.exists():
        raise SplitError(f"the circuit simulator failed on {deck} (exit {status}); see {log}")
    voltages = read_raw(raw)
    deck.unlink()
    raw.unlink()
    return voltages


def read_raw(path):
    """Operating point of a binary raw file: voltage by lower-case node name."""
    with open(path, "rb") as stream:
        data = stream.read()
    marker = data.find(b"Binary:\n")
    if marker < 0:
        raise SplitError(f"{path}: no binary section")
    header = data[:marker].decode(errors="replace").splitlines()
    count = None
    variables = []
    inside = False
    for line in header:
        if line.startswith("No. Variables:"):
            count = int(line.split(":")[1])
        elif line.startswith("Variables:"):
            inside = True
        elif inside:
            fields = line.split()
            if len(fields) >= 3:
                variables.append((fields[1], fields[2]))
    if count is None or len(variables) != count:
        raise SplitError(f"{path}: {len(variables)} variables read of {count}")
    values = struct.unpack_from(f"<{count}d", data, marker + len(b"Binary:\n"))
    voltages = {}
    for (name, kind), value in zip(variables, values):
        match = re.fullmatch(r"v\((.+)\)", name)
        if kind == "voltage" and match:
            voltages[match.group(1)] = value
    return voltages


# ============================================================================
# Worst paths
# ============================================================================
def node_place(name):
    match = NODE.match(name)
    if not match:
        return None
    layer = "pin" if match.group(1) else match.group(2).upper()
    return layer, int(match.group(3)) / 1000, int(match.group(4)) / 1000


def column(layer_a, layer_b):
    if layer_a == "pin" or layer_b == "pin":
        return "pin"
    if layer_a == layer_b:
        return layer_a
    low, high = sorted((int(layer_a[1:]), int(layer_b[1:])))
    if high - low > 1 or (low, high) in ((2, 3), (3, 4), (4, 5)):
        return "M2-M5" if 2 <= low and high <= 5 else f"M{low}-M{high}"
    return f"M{low}-M{high}"


def worst_paths(network, voltages, net, tiles):
    """For each tile, the sink with the largest drop and the drop along its
    steepest path to a bump, split by layer and via level."""
    names, first, second, ohms, sinks, sources = network
    by_index = [None] * len(names)
    for name, index in names.items():
        by_index[index] = name
    missing = [name for name in by_index if name not in voltages]
    if missing:
        raise SplitError(f"{net}: {len(missing)} nodes without a voltage, for example {missing[0]}")
    volts = [voltages[name] for name in by_index]
    neighbours = [[] for _ in by_index]
    for a, b in zip(first, second):
        neighbours[a].append(b)
        neighbours[b].append(a)
    sign = 1.0 if net == "VDD" else -1.0

    def drop(index):
        return SUPPLY_V - volts[index] if net == "VDD" else volts[index]

    worst = {}
    for index in sinks:
        place = node_place(by_index[index])
        if place is None:
            continue
        label = tiles(place[1], place[2])
        if label not in worst or drop(index) > drop(worst[label]):
            worst[label] = index

    results = {}
    for label, start in worst.items():
        split = dict.fromkeys(COLUMNS, 0.0)
        here = start
        steps = 0
        while here not in sources:
            upstream = max(neighbours[here], key=lambda other: sign * volts[other])
            if sign * (volts[upstream] - volts[here]) <= 0:
                raise SplitError(f"{net}: the path from {by_index[start]} stops at {by_index[here]}")
            layer_a = node_place(by_index[here])[0]
            layer_b = node_place(by_index[upstream])[0]
            key = column(layer_a, layer_b)
            split[key] = split.get(key, 0.0) + abs(volts[upstream] - volts[here])
            here = upstream
            steps += 1
        place = node_place(by_index[start])
        results[label] = {"drop": drop(start), "x": place[1], "y": place[2], "split": split, "steps": steps,
                          "bump": node_place(by_index[here])[1:]}
    return results


def check_against_solver(voltages, network, csv_path):
    """The simulator's voltages at the cells' pins must equal the solver's."""
    names = network[0]
    worst = 0.0
    matched = 0
    with open(csv_path) as stream:
        next(stream)
        for line in stream:
            fields = line.rsplit(",", 5)
            if len(fields) != 6:
                raise SplitError(f"{csv_path}: cannot read '{line.strip()[:60]}'")
            x = round(float(fields[3]) * 1000)
            y = round(float(fields[4]) * 1000)
            key = f"itermnode_{fields[2].lower()}_{x}_{y}"
            if key in names and key in voltages:
                worst = max(worst, abs(voltages[key] - float(fields[5])))
                matched += 1
    if matched == 0:
        raise SplitError(f"{csv_path}: no pin matches the network")
    if worst > 1e-4:
        raise SplitError(f"{csv_path}: the simulator differs from the solver by {1e3 * worst:.3f} mV")
    return matched, worst


# ============================================================================
# Table
# ============================================================================
def write_split(folder, workload, top, boxes, positions, output, layout_name):
    def tile(x, y):
        for label, box in boxes.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return label
        return "channels"

    tables = {}
    checks = []
    for net in NETS:
        network = read_network(folder / f"{workload}.{net}.sp")
        voltages = solve(folder / f"{workload}.{net}.sp", folder)
        # The network's sinks pull current out of every node, so a ground
        # net fed at 0 V solves to the negative of its rise.
        if net == "VSS":
            if any(volts != 0.0 for volts in network[5].values()):
                raise SplitError(f"{net}: a source is not at 0 V")
            voltages = {name: -volts for name, volts in voltages.items()}
        matched, worst = check_against_solver(voltages, network, folder / f"{workload}.{net}.csv")
        checks.append(f"{net}: {matched} pins agree with the solver within {1e3 * worst:.4f} mV")
        tables[net] = worst_paths(network, voltages, net, tile)
    output.write_text(render(tables, workload, positions, layout_name, checks))
    print(f"split: written to {output}")


def render(tables, workload, positions, layout_name, checks):
    labels = [label for label in list(positions) + ["channels"] if any(label in table for table in tables.values())]
    used = [name for name in COLUMNS if any(path["split"][name] > 5e-6
                                             for table in tables.values() for path in table.values())]
    lines = [
        ".. Generated by scripts/ir/static_ir.py --split (make ir-split); edit the generator, not this file.",
        "",
        "Static drop split by layer",
        "==========================",
        "",
        f"The own check's network of the top ({layout_name}) at 1.25 times the {workload} peak, with each",
        "slice's current drawn at its M7 crossings. For every tile the pin with the largest drop is",
        "followed up its steepest path to a bump, and the drop along it is split by wire layer and",
        "via level. Drops are in mV; a via level is named by the layers it joins.",
        "",
    ]
    for net in NETS:
        table = tables[net]
        header = ["tile", "drop"] + used
        rows = []
        for label in labels:
            if label not in table:
                continue
            path = table[label]
            name = label
            if label in positions:
                name = f"{label} {positions[label][0]},{positions[label][1]}"
            rows.append([name, f"{1e3 * path['drop']:.2f}"] + [f"{1e3 * path['split'][key]:.2f}" for key in used])
        lines += [net, "-" * len(net), ""]
        lines += rst_table(header, rows)
        lines += [""]
        lines += [f"Worst pins: " + ", ".join(
            f"{label} ({table[label]['x']:.1f}, {table[label]['y']:.1f})" for label in labels if label in table) + "."]
        lines += [""]
    lines += ["The circuit simulator solved the same network; " + "; ".join(checks) + "."]
    return "\n".join(lines) + "\n"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines
