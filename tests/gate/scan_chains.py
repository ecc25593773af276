#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Scan chains traced through a laid-out netlist
# ----------------------------------------------------------------------------
"""Trace every scan chain of a laid-out netlist and write the simulator's plusargs."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
MACRO_OUTPUTS = {"fakeram_256x64": {"rd_out"}}
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"wire", "input", "output", "inout", "assign", "module", "endmodule", "supply0", "supply1", "tri"}


class TraceError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name -> (direction, [bit names, MSB first])
        self.widths = {}         # bus name -> [bit names, MSB first]
        self.instances = []      # (master, name, {pin bit: net})
        self.assigns = []        # (target, source)


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None

    # Statements end at a semicolon; escaped names are single tokens
    while position < len(tokens):
        end = position
        while tokens[end] != ";" and tokens[end] != "endmodule":
            end += 1
        statement = tokens[position:end]
        if tokens[end] == "endmodule":
            module = None
            position = end + 1
            continue
        position = end + 1
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            read_declaration(module, statement)
        elif head == "assign":
            equal = statement.index("=")
            target = read_expression(module, statement[1:equal])
            source = read_expression(module, statement[equal + 1:])
            if len(target) != len(source):
                raise TraceError(f"assign of unequal widths in {module.name}: {' '.join(statement)}")
            module.assigns.extend(zip(target, source))
        elif head not in KEYWORDS:
            read_instance(module, statement)
    return modules


def read_declaration(module, statement):
    direction = statement[0]
    rest = statement[1:]
    bits = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[close + 1:]
        bits = (msb, lsb)
    for token in rest:
        if token == ",":
            continue
        name = net_name(token)
        names = bit_names(name, *bits) if bits else [name]
        if bits:
            module.widths[name] = names
        if direction != "wire":
            module.ports[name] = (direction, names)


def read_expression(module, tokens):
    """Bits of an expression, MSB first: a net, a bit, a part or a concatenation."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(read_expression(module, part))
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        bits.extend(read_expression(module, part))
        return bits
    if "'" in tokens[0]:
        width = int(tokens[0].split("'")[0])
        return [f"constant:{tokens[0]}"] * width
    name = net_name(tokens[0])
    if len(tokens) == 1:
        return module.widths.get(name, [name])
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        return bit_names(name, int(tokens[2]), int(tokens[4]))
    raise TraceError(f"cannot read expression {' '.join(tokens)} in {module.name}")


def read_instance(module, statement):
    master = statement[0]
    name = net_name(statement[1])
    pins = {}
    position = 3
    while position < len(statement):
        if statement[position] != ".":
            position += 1
            continue
        pin = statement[position + 1]
        depth = 0
        start = position + 3
        end = start
        while True:
            token = statement[end]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        nets = read_expression(module, statement[start:end])
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
        position = end + 1
    module.instances.append((master, name, pins))


# ============================================================================
# Connectivity
# ============================================================================
class Graph:
    def __init__(self, module, macro_ports):
        self.module = module
        self.sinks = defaultdict(list)   # net -> [(kind, instance, pin, output net or None)]
        self.scan_flops = {}             # instance -> {pin: net}
        self.masters = {}
        for master, name, pins in module.instances:
            self.masters[name] = master
            if SCAN_FLOP.match(master):
                self.scan_flops[name] = pins
            if BUFFER.match(master) or INVERTER.match(master):
                kind = "invert" if INVERTER.match(master) else "buffer"
                self.sinks[pins.get("A")].append((kind, name, "A", pins.get("Y")))
                continue
            outputs = macro_ports.get(master, OUTPUT_PINS)
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs:
                    self.sinks[net].append(("pin", name, pin, None))
        for target, source in module.assigns:
            self.sinks[source].append(("buffer", "assign", target, target))

    def follow(self, net):
        """Chain successors of a net through buffers: (kind, instance, pin, inversions)."""
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inversions = frontier.pop()
            if current.startswith("test_so["):
                found.append(("port", None, current, inversions))
            for kind, instance, pin, output in self.sinks.get(current, []):
                if kind in ("buffer", "invert"):
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + (kind == "invert")))
                elif pin == "SI" and instance in self.scan_flops:
                    found.append(("flop", instance, pin, inversions))
                elif pin.startswith("test_si["):
                    found.append(("macro", instance, pin, inversions))
        return found

    def driven_by(self, root):
        """Nets reached from a net through buffers and inverters, with their parity."""
        reached = {root: 0}
        frontier = [root]
        while frontier:
            current = frontier.pop()
            for kind, _, _, output in self.sinks.get(current, []):
                if kind in ("buffer", "invert") and output is not None and output not in reached:
                    reached[output] = reached[current] ^ (kind == "invert")
                    frontier.append(output)
        return reached


def trace_level(module, macro_ports, macro_chains, macro_orders):
    graph = Graph(module, macro_ports)
    if not graph.scan_flops:
        raise TraceError(f"{module.name}: no scan flop in the netlist")

    # Scan enables
    enable_nets = graph.driven_by("test_se")
    wrong = [name for name, pins in graph.scan_flops.items() if enable_nets.get(pins.get("SE")) != 0]
    if wrong:
        raise TraceError(f"{module.name}: {len(wrong)} scan flops with SE not driven by test_se, first {wrong[0]}")

    # Chains, one a test_si bit
    _, si_bits = module.ports.get("test_si", (None, []))
    chains = {}
    orders = {}
    owner = {}
    for head in sorted(si_bits, key=lambda bit: int(bit[8:-1])):
        index = int(head[8:-1])
        net = head
        flops = 0
        own_flops = 0
        inversions = 0
        order = []
        pending = 0
        while True:
            successors = graph.follow(net)
            if len(successors) != 1:
                where = f"after {flops} flops, at net {net}"
                if not successors:
                    raise TraceError(f"{module.name}: chain {index} cut {where}")
                names = ", ".join(str(item[1] or item[2]) for item in successors[:4])
                raise TraceError(f"{module.name}: chain {index} forks {where} into {names}")
            kind, instance, pin, path_inversions = successors[0]
            inversions += path_inversions
            pending += path_inversions
            if kind == "port":
                if pin != f"test_so[{index}]":
                    raise TraceError(f"{module.name}: chain {index} ends at {pin}")
                break
            if kind == "macro":
                slice_chain = int(pin[8:-1])
                if (instance, slice_chain) in owner:
                    raise TraceError(f"{module.name}: {instance} chain {slice_chain} on two chains")
                owner[(instance, slice_chain)] = index
                length, parity = macro_chains[graph.masters[instance]][slice_chain]
                flops += length
                inversions += parity
                inner_order, inner_tail = macro_orders[graph.masters[instance]][slice_chain]
                for position, (path, before) in enumerate(inner_order):
                    order.append(((instance,) + path, before + pending * (position == 0)))
                pending = inner_tail
                net = graph_pin_net(module, instance, f"test_so[{slice_chain}]")
                continue
            if instance in owner:
                raise TraceError(f"{module.name}: scan flop {instance} on chains {owner[instance]} and {index}")
            owner[instance] = index
            flops += 1
            own_flops += 1
            inversions += 1
            order.append(((instance,), pending))
            pending = 0
            net = graph.scan_flops[instance].get("QN")
            if net is None:
                raise TraceError(f"{module.name}: scan flop {instance} has no QN net")
        chains[index] = (flops, inversions % 2, own_flops)
        orders[index] = (order, pending)

    # Every scan flop on one chain, and chains of equal length within one flop
    missing = [name for name in graph.scan_flops if name not in owner]
    if missing:
        raise TraceError(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    own_lengths = [own for _, _, own in chains.values() if own > 0]
    if own_lengths and max(own_lengths) - min(own_lengths) > 1:
        raise TraceError(f"{module.name}: chain lengths {min(own_lengths)} to {max(own_lengths)} are not balanced")
    return chains, orders, len(graph.scan_flops)


def graph_pin_net(module, instance, pin):
    for _, name, pins in module.instances:
        if name == instance:
            if pin not in pins:
                raise TraceError(f"{module.name}: {instance} has no {pin} connected")
            return pins[pin]
    raise TraceError(f"{module.name}: no instance {instance}")


def output_parities(order, tail):
    """Inversions from each flop's stored value to test_so, in chain order."""
    parities = [0] * len(order)
    inversions = tail
    for position in reversed(range(len(order))):
        inversions += 1
        parities[position] = inversions % 2
        inversions += order[position][1]
    return parities, inversions % 2


def hierarchical_name(scope, path):
    parts = [name if SIMPLE_NAME.match(name) else f"\\{name} " for name in path]
    return ".".join([scope] + parts)


def write_flops(file_name, netlist, scope, chains, orders):
    """Simulator include with every scan flop's pins in chain order and its output parity."""
    longest = max(length for length, _, _ in chains.values())
    lines = [
        "// " + "-" * 76,
        f"// {pathlib.Path(file_name).name}  Scan flops in chain order, written by scan_chains.py",
        "// " + "-" * 76,
        f"// Netlist {netlist}",
        "",
        f"localparam int FLOP_CHAINS  = {len(chains)};",
        f"localparam int FLOP_LONGEST = {longest};",
        "",
        "bit   [FLOP_LONGEST-1:0] flop_parity [FLOP_CHAINS];",
        "logic [2:0]              flop_pins   [FLOP_CHAINS][FLOP_LONGEST];",
        "logic                    flop_clock  [FLOP_CHAINS][FLOP_LONGEST];",
        "",
        "// Inversions from the stored value to test_so, bit p for flop p from test_si",
        "function automatic void set_flop_parity();",
    ]
    names = {}
    for index, (order, tail) in sorted(orders.items()):
        parities, total = output_parities(order, tail)
        if total != chains[index][1]:
            raise TraceError(f"chain {index}: parity by flop {total} differs from the chain's {chains[index][1]}")
        value = sum(bit << position for position, bit in enumerate(parities))
        lines.append(f"  flop_parity[{index}] = {len(parities)}'h{value:x};")
        names[index] = [hierarchical_name(scope, path) for path, _ in order]
    lines.append("endfunction")

    lines += ["", "// D, CLK and QN of every scan flop", "task automatic read_flop_pins();"]
    for index, flops in sorted(names.items()):
        for position, name in enumerate(flops):
            lines.append(f"  flop_pins[{index}][{position}] = {{{name}.D, {name}.CLK, {name}.QN}};")
    lines.append("endtask")

    lines += ["", "// CLK of every scan flop", "task automatic read_flop_clocks();"]
    for index, flops in sorted(names.items()):
        for position, name in enumerate(flops):
            lines.append(f"  flop_clock[{index}][{position}] = {name}.CLK;")
    lines.append("endtask")
    pathlib.Path(file_name).write_text("\n".join(lines) + "\n")


def port_directions(module):
    return {name for name, (direction, _) in module.ports.items() if direction == "output"}


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--module", required=True, help="module of the level under test")
    parser.add_argument("--slice-netlist", help="slice netlist, for the top")
    parser.add_argument("--chains", type=int, required=True, help="number of test_si bits expected")
    parser.add_argument("--plusargs", required=True, help="plusargs file to write for the simulator")
    parser.add_argument("--flops", help="simulator include to write with every scan flop in chain order")
    parser.add_argument("--scope", help="hierarchical name of the level's instance in the testbench")
    arguments = parser.parse_args()
    if arguments.flops and not arguments.scope:
        parser.error("--flops needs --scope")

    try:
        macro_ports = {"fakeram_256x64": MACRO_OUTPUTS["fakeram_256x64"]}
        macro_chains = {}
        macro_orders = {}
        if arguments.slice_netlist:
            slice_module = read_netlist(arguments.slice_netlist).get("tau_slice")
            if slice_module is None:
                raise TraceError(f"{arguments.slice_netlist}: no module tau_slice")
            slice_chains, slice_orders, slice_flops = trace_level(slice_module, macro_ports, {}, {})
            macro_ports["tau_slice"] = port_directions(slice_module)
            macro_orders["tau_slice"] = slice_orders
            macro_chains["tau_slice"] = {index: (length, parity) for index, (length, parity, _) in slice_chains.items()}
            print(f"tau_slice: {slice_flops} scan flops, chains "
                  + ", ".join(f"{index}: {length}" for index, (length, _) in macro_chains["tau_slice"].items()))

        module = read_netlist(arguments.netlist).get(arguments.module)
        if module is None:
            raise TraceError(f"{arguments.netlist}: no module {arguments.module}")
        chains, orders, flops = trace_level(module, macro_ports, macro_chains, macro_orders)
        if len(chains) != arguments.chains:
            raise TraceError(f"{arguments.module}: {len(chains)} chains traced, {arguments.chains} expected")
        if arguments.flops:
            write_flops(arguments.flops, arguments.netlist, arguments.scope, chains, orders)
    except TraceError as error:
        sys.exit(f"SCAN TRACE FAIL  {error}")

    lines = [f"+chains={len(chains)}"]
    for index, (length, parity, own) in sorted(chains.items()):
        lines.append(f"+chain_length_{index}={length}")
        lines.append(f"+chain_invert_{index}={parity}")
        print(f"chain {index:2d}  {length:5d} flops ({own} of {arguments.module})  output {'inverted' if parity else 'true'}")
    pathlib.Path(arguments.plusargs).write_text("\n".join(lines) + "\n")
    print(f"SCAN TRACE PASS  {arguments.module}: {flops} scan flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
