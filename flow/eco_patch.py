#!/usr/bin/env python3
"""Patch of a metal-only ECO: the changed registers' cones of a new netlist, mapped onto a layout's spare cells."""

import argparse
import fnmatch
import gzip
import itertools
import random
import re
import statistics
import sys
import time

SPARE_PATTERN = re.compile(r"^spare_(\d+)_([a-z0-9_]+)$")
GATE_KINDS = {
    "INVx1": "inv", "BUFx2": "buf", "HB2xp67": "delay", "NAND2x1": "nand2", "NOR2x1": "nor2",
    "AOI21x1": "aoi21", "OAI21x1": "oai21", "AO22x1": "ao22", "XNOR2x2": "xnor2",
}
FLOP_MASTERS = ("DFFHQNx1",)

# Ways to build each gate from spares, best first. A way is one spare or a chain of two; each spare
# lists the spare pins that every gate input drives, and "_0" stands for the first spare's output.
# A spare input that is not named stays on its cluster's tie net (logic 0), and an inverting spare whose
# inputs all stay there gives logic 1.
#   inverter: NOR2(A, 0), XNOR2(A, 0), AOI21(0, 0, A), NAND2(A, A)
#   buffer: AO22(A, A, 0, 0)
#   NAND2: OAI21(A, A, B), AOI21(A, B, 0), INV(AO22(A, B, 0, 0))
#   NOR2: AOI21(A, A, B), OAI21(A, B, 1) with 1 from a spare inverter, INV(AO22(A, A, B, B))
#   AOI21: INV(AO22(A1, A2, B, B))
INVERTER = ("inv_a", "inv_b")
WAYS = {
    "inv": [[(INVERTER, {"A": ["A"]})], [(("nor2",), {"A": ["A"]})], [(("xnor2",), {"A": ["A"]})],
            [(("aoi21",), {"A": ["B"]})], [(("nand2",), {"A": ["A", "B"]})]],
    "buf": [[(("buf",), {"A": ["A"]})], [(("delay",), {"A": ["A"]})], [(("ao22",), {"A": ["A1", "A2"]})]],
    "delay": [[(("delay",), {"A": ["A"]})], [(("buf",), {"A": ["A"]})]],
    "nand2": [[(("nand2",), {"A": ["A"], "B": ["B"]})], [(("oai21",), {"A": ["A1", "A2"], "B": ["B"]})],
              [(("aoi21",), {"A": ["A1"], "B": ["A2"]})],
              [(("ao22",), {"A": ["A1"], "B": ["A2"]}), (INVERTER, {"_0": ["A"]})]],
    "nor2": [[(("nor2",), {"A": ["A"], "B": ["B"]})], [(("aoi21",), {"A": ["A1", "A2"], "B": ["B"]})],
             [(INVERTER, {}), (("oai21",), {"A": ["A1"], "B": ["A2"], "_0": ["B"]})],
             [(("ao22",), {"A": ["A1", "A2"], "B": ["B1", "B2"]}), (INVERTER, {"_0": ["A"]})]],
    "aoi21": [[(("aoi21",), {"A1": ["A1"], "A2": ["A2"], "B": ["B"]})],
              [(("ao22",), {"A1": ["A1"], "A2": ["A2"], "B": ["B1", "B2"]}), (INVERTER, {"_0": ["A"]})]],
    "oai21": [[(("oai21",), {"A1": ["A1"], "A2": ["A2"], "B": ["B"]})]],
    "ao22": [[(("ao22",), {"A1": ["A1"], "A2": ["A2"], "B1": ["B1"], "B2": ["B2"]})]],
    "xnor2": [[(("xnor2",), {"A": ["A"], "B": ["B"]})]],
    "flop": [[(("flop",), {"D": ["D"]})]],
    "ring_flop": [[(("ring_flop",), {"D": ["D"]})]],
}
OUTPUT_PIN = "Y"


class PatchError(Exception):
    pass


def master_base(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def register_key(name):
    """A register's name without the synthesis suffix ($_DFF_P_ and the like) and without DEF escapes."""
    return name.replace("\\", "").split("$")[0]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty: pin directions and functions, flops, clock gates and macros

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.state = None
        self.next_state = None
        self.kind = "logic"


def compile_function(text, pins):
    text = text.strip().strip('"')
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!*+^()01]", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("(-1)")
        else:
            out.append(f"v[{token!r}]")
    return eval("lambda v: " + (" ".join(out) if out else "0"))


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        group = None
        group_depth = None
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", stripped)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells.setdefault(cell.name, cell)
                    cell = cells[cell.name]
                    cell.raw_functions = {}
                    pin = None
                elif cell is not None:
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", stripped)
                    if match:
                        pin = {"name": match.group(1)}
                        pin_depth = depth
                        cell.pending_pin = pin
                    match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                    if match:
                        group = match.group(1)
                        group_depth = depth
                        cell.state = (match.group(2), match.group(3))
                        cell.kind = "flop" if group == "ff" else "latch"
                    if "clock_gating_integrated_cell" in stripped:
                        cell.kind = "clock_gate"
                    match = re.match(r"(direction|function|clock|next_state)\s*:\s*(.+?)\s*;", stripped)
                    if match:
                        key, value = match.group(1), match.group(2).strip('"')
                        if group is not None and key == "next_state":
                            cell.next_state = value
                        elif pin is not None and group is None:
                            pin[key] = value
                depth += line.count("{") - line.count("}")
                if group is not None and depth <= group_depth:
                    group = None
                if pin is not None and depth <= pin_depth:
                    direction = pin.get("direction")
                    if direction == "input":
                        if pin["name"] not in cell.inputs:
                            cell.inputs.append(pin["name"])
                        if pin.get("clock") == "true":
                            cell.clocks.add(pin["name"])
                    elif direction == "output":
                        cell.outputs[pin["name"]] = pin.get("function")
                    pin = None
                if cell is not None and depth <= 1:
                    cell = None
    for cell in cells.values():
        if cell.kind == "logic" and cell.outputs and all(function is None for function in cell.outputs.values()):
            cell.kind = "macro"
        cell.evaluate = {}
        for name, function in cell.outputs.items():
            if function:
                cell.evaluate[name] = compile_function(function, cell.inputs)
        if cell.kind == "flop":
            # The state variable holds D or its complement; find which, with the scan enable low
            step = compile_function(cell.next_state, cell.inputs)
            values = {name: 0 for name in cell.inputs}
            values["D"] = 0
            low = step(values) & 1
            values["D"] = -1
            high = step(values) & 1
            if (low, high) == (0, 1):
                cell.state_inverted = False
            elif (low, high) == (1, 0):
                cell.state_inverted = True
            else:
                raise PatchError(f"flop {cell.name}: next state {cell.next_state} does not follow D")
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Base layout from its DEF: cells, places, ports and connections

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.instances = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def read_def(path, sizes):
    layout = Layout()
    section = None
    net = None
    in_routing = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = float(stripped.split()[3])
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        statement = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS" or section == "PINS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if section == "COMPONENTS":
                    name, master = words[1], words[2]
                    x = y = None
                    if "(" in words:
                        at = words.index("(")
                        x, y = float(words[at + 1]) / layout.units, float(words[at + 2]) / layout.units
                        orient = words[at + 4]
                        width, height = sizes.get(master, (0.0, 0.0))
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = x + width / 2, y + height / 2
                    layout.instances[name] = {"master": master, "x": x, "y": y, "pins": {}}
                else:
                    name = words[1]
                    net_name = words[words.index("NET") + 1] if "NET" in words else None
                    x = y = None
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                            x, y = float(words[index + 2]) / layout.units, float(words[index + 3]) / layout.units
                    layout.ports[name] = {"net": net_name, "x": x, "y": y}
            elif section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1]
                    layout.nets[net] = []
                    in_routing = False
                    rest = stripped[len(words[0]) + len(words[1]) + 2:]
                else:
                    rest = stripped
                if net is None or in_routing:
                    continue
                if rest.startswith("+") or " + " in rest:
                    in_routing = True
                    rest = rest.split("+")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
                    layout.nets[net].append((instance, pin.replace("\\", "")))
                if rest.rstrip().endswith(";"):
                    net = None
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            layout.pin_net[(instance, pin)] = net
            if instance in layout.instances:
                layout.instances[instance]["pins"][pin] = net
    return layout


# New netlist: flat structural Verilog from synthesis

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}


def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def expand_bits(text, widths):
    text = text.strip()
    if text.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", text[1:-1])]
        bits = []
        for part in parts:
            bits.extend(expand_bits(part, widths))
        return bits
    name = verilog_name(text)
    if re.fullmatch(r"\d+'b[01]+", name):
        return ["1'b" + bit for bit in name.split("'b")[1]]
    if name in widths and widths[name] is not None and not re.search(r"\[\d+\]$", name):
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path, cells):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    statements = re.findall(r"((?:\\\S+\s|[^;\\])+);", module)
    widths = {}
    for statement in statements:
        statement = statement.strip()
        match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if match:
            kind = match.group(1)
            names = [verilog_name(name) for name in match.group(5).split(",")]
            for name in names:
                widths[name] = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
                if kind == "input":
                    netlist.inputs.extend(expand_bits(name, widths))
                elif kind == "output":
                    netlist.outputs.extend(expand_bits(name, widths))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) == "module":
            continue
        master, name, body = match.group(1), verilog_name(match.group(2)), match.group(3)
        if master not in cells:
            raise PatchError(f"netlist: no library cell {master} for {name}")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            bits = expand_bits(connection, widths) if connection.strip() else []
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        netlist.instances[name] = {"master": master, "pins": pins}
    return netlist


# Connectivity and random simulation of either netlist

class Graph:
    """Drivers and loads of every net, and the leaves that start each register's cone."""

    def __init__(self, instances, cells, inputs, outputs, port_of_net):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.inputs = inputs
        self.outputs = outputs
        self.port_of_net = port_of_net
        for name, instance in instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                continue
            for pin, net in instance["pins"].items():
                base_pin = pin.split("[")[0]
                if pin in cell.outputs or base_pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def leaf_of(self, net):
        """The leaf that a net carries if it is one: a register's output, a port, a macro's pin or a constant."""
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        if net not in self.driver:
            port = self.port_of_net.get(net)
            if port is not None:
                return ("port", port)
            return ("undriven", net)
        name, pin = self.driver[net]
        cell = self.cells[self.instances[name]["master"]]
        if cell.kind == "flop":
            return ("register", register_key(name), pin)
        if cell.kind in ("macro", "latch", "clock_gate"):
            return ("pin", register_key(name), pin)
        if not cell.inputs and cell.evaluate:
            return ("const", "1" if cell.evaluate[pin]({}) & 1 else "0")
        return None


def simulate(graph, endpoints, leaf_values, width):
    """Values of the endpoint nets over random leaves; every net met on the way is kept."""
    mask = (1 << width) - 1
    values = {}
    for start in endpoints:
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = graph.leaf_of(net)
            if leaf is not None:
                if leaf[0] == "const":
                    values[net] = mask if leaf[1] == "1" else 0
                elif leaf[0] == "register":
                    name, pin = graph.driver[net]
                    cell = graph.cells[graph.instances[name]["master"]]
                    stored = leaf_values(("register", leaf[1]))
                    state = (stored ^ mask) if cell.state_inverted else stored
                    variables = {cell.state[0]: state, cell.state[1]: state ^ mask}
                    values[net] = cell.evaluate[pin](variables) & mask
                else:
                    values[net] = leaf_values(leaf)
                stack.pop()
                continue
            name, pin = graph.driver[net]
            instance = graph.instances[name]
            cell = graph.cells[instance["master"]]
            missing = [instance["pins"][input_pin] for input_pin in cell.inputs
                       if instance["pins"].get(input_pin) is not None and instance["pins"][input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            variables = {input_pin: values.get(instance["pins"].get(input_pin), 0) for input_pin in cell.inputs}
            values[net] = cell.evaluate[pin](variables) & mask
            stack.pop()
    return values


def endpoints_of(graph):
    """Compare points: each register's next state, each clock gate's and macro's inputs, each output port."""
    points = {}
    for name, instance in graph.instances.items():
        cell = graph.cells.get(instance["master"])
        if cell is None or SPARE_PATTERN.match(name):
            continue
        if cell.kind == "flop":
            points[("register", register_key(name))] = (name, [instance["pins"].get("D")])
        elif cell.kind in ("clock_gate", "macro"):
            for pin, net in instance["pins"].items():
                if pin.split("[")[0] in cell.clocks or pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                    continue
                if pin == "SE":
                    continue
                points[("pin", register_key(name), pin)] = (name, [net])
    for port in graph.outputs:
        points[("output", port)] = (None, [graph.port_net[port]])
    return points


def build_graphs(cells, layout, netlist):
    # Base: DEF names, ports by their nets
    base_port_of_net = {}
    base_inputs, base_outputs = [], []
    for port, record in layout.ports.items():
        if record["net"] in ("VDD", "VSS") or record["net"] is None:
            continue
        base_port_of_net[record["net"]] = port
    base = Graph(layout.instances, cells, base_inputs, base_outputs, base_port_of_net)
    base.port_net = {port: record["net"] for port, record in layout.ports.items()}
    for port, record in layout.ports.items():
        net = record["net"]
        if net in ("VDD", "VSS") or net is None:
            continue
        if net in base.driver:
            base_outputs.append(port)
        else:
            base_inputs.append(port)
    new_port_of_net = {port: port for port in netlist.inputs}
    new = Graph(netlist.instances, cells, netlist.inputs, netlist.outputs, new_port_of_net)
    new.port_net = {port: port for port in netlist.inputs + netlist.outputs}
    return base, new


def compare(base, new, width, seed, held):
    generator = random.Random(seed)
    mask = (1 << width) - 1
    cache = {}

    def leaf_values(leaf):
        if leaf not in cache:
            if leaf[0] == "port" and leaf[1] in held:
                cache[leaf] = mask if held[leaf[1]] else 0
            else:
                cache[leaf] = generator.getrandbits(width)
        return cache[leaf]

    base_points = endpoints_of(base)
    new_points = endpoints_of(new)
    base_values = simulate(base, [nets[0] for _, nets in base_points.values() if nets[0]], leaf_values, width)
    new_values = simulate(new, [nets[0] for _, nets in new_points.values() if nets[0]], leaf_values, width)
    changed, added, removed = [], [], []
    for key, (name, nets) in sorted(new_points.items()):
        if key not in base_points:
            added.append(key)
            continue
        base_name, base_nets = base_points[key]
        if new_values.get(nets[0]) != base_values.get(base_nets[0]):
            changed.append(key)
    for key in base_points:
        if key not in new_points:
            removed.append(key)
    return changed, added, removed, new_points, base_points, base_values, new_values


def support(graph, net, limit=4000):
    """Leaves of a net's cone, or None for a cone of more than limit nets."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        leaf = graph.leaf_of(current)
        if leaf is not None:
            if leaf[0] != "const":
                leaves.add(leaf[:2] if leaf[0] == "register" else leaf)
            continue
        name, _ = graph.driver[current]
        instance = graph.instances[name]
        for pin in graph.cells[instance["master"]].inputs:
            stack.append(instance["pins"].get(pin))
    return frozenset(leaves)


def same_function(base, base_net, new, new_net, leaves):
    """Exhaustive comparison of two nets over their common leaves."""
    order = sorted(leaves)
    width = 1 << len(order)
    columns = {}
    for index, leaf in enumerate(order):
        column = 0
        for row in range(width):
            if row >> index & 1:
                column |= 1 << row
        columns[leaf] = column
    lookup = lambda leaf: columns.get(leaf[:2] if leaf[0] == "register" else leaf, 0)
    return (simulate(base, [base_net], lookup, width)[base_net]
            == simulate(new, [new_net], lookup, width)[new_net])


class Matcher:
    """Nets of the new netlist that the base layout already carries, by simulated value, then by the
    same leaves and, for up to exact_leaves of them, an exhaustive comparison."""

    def __init__(self, base, new, base_values, new_values, width, exact_leaves):
        self.base = base
        self.new = new
        self.new_values = new_values
        self.exact_leaves = exact_leaves
        mask = (1 << width) - 1
        self.index = {}
        for net, value in base_values.items():
            if value not in (0, mask):
                self.index.setdefault(value, []).append(net)
        self.found = {}
        self.exact = 0
        self.random = 0

    def match(self, net):
        if net in self.found:
            return self.found[net]
        result = None
        candidates = self.index.get(self.new_values.get(net), [])
        if candidates:
            leaves = support(self.new, net)
            for candidate in sorted(candidates):
                if leaves is None or support(self.base, candidate) != leaves:
                    continue
                if len(leaves) <= self.exact_leaves:
                    if not same_function(self.base, candidate, self.new, net, leaves):
                        continue
                    self.exact += 1
                else:
                    self.random += 1
                result = candidate
                break
        self.found[net] = result
        return result


# Cones and the spare cells that take them

def cone(new, root_net, matcher):
    """Gates of a register's cone down to registers, ports and nets that the base layout carries."""
    gates = []
    seen = set()
    stack = [root_net]
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        if new.leaf_of(net) is not None or matcher.match(net) is not None:
            continue
        name, pin = new.driver[net]
        if name not in gates:
            gates.append(name)
        instance = new.instances[name]
        cell = new.cells[instance["master"]]
        for input_pin in cell.inputs:
            stack.append(instance["pins"].get(input_pin))
    return gates


def read_spares(layout):
    spares = {}
    low_nets = {}
    for name, instance in layout.instances.items():
        match = SPARE_PATTERN.match(name)
        if not match:
            continue
        cluster, kind = match.group(1), match.group(2)
        spares[name] = {"cluster": cluster, "kind": kind, "x": instance["x"], "y": instance["y"],
                        "master": instance["master"], "pins": instance["pins"]}
        if kind == "tie":
            for pin, net in instance["pins"].items():
                low_nets[cluster] = net
    free = {}
    for name, spare in spares.items():
        low = low_nets.get(spare["cluster"])
        if spare["kind"] == "tie":
            continue
        if spare["kind"] in ("flop", "ring_flop"):
            available = spare["pins"].get("D") == low
        else:
            available = OUTPUT_PIN not in spare["pins"] and all(
                net == low for pin, net in spare["pins"].items())
        if available:
            free[name] = spare
    return spares, free, low_nets


def equivalents(base, net, limit=400):
    """Nets that carry the same signal through non-inverting buffers, with the position of each driver."""
    found = [net]
    index = 0
    while index < len(found) and len(found) < limit:
        for name, pin in base.loads.get(found[index], []):
            master = base.instances[name]["master"]
            if re.match(r"(BUF|HB)", master) and not re.match(r"CKINV", master):
                output = base.instances[name]["pins"].get(OUTPUT_PIN)
                if output and output not in found:
                    found.append(output)
        index += 1
    return found


def position_of_net(base, layout, net):
    if net in base.driver:
        name, _ = base.driver[net]
        instance = layout.instances[name]
        return instance["x"], instance["y"]
    port = base.port_of_net.get(net)
    if port is not None and layout.ports[port]["x"] is not None:
        return layout.ports[port]["x"], layout.ports[port]["y"]
    return None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance from a gate's place to its spare, um")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held in the comparison")
    parser.add_argument("--exact-leaves", type=int, default=16,
                        help="a net of the base takes the place of a new one after an exhaustive comparison up to this many leaves")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout drives and the RTL does not (scan), left out of the comparison")
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--attempts", type=int, default=200, help="orders of choice tried before a cell is given up")
    parser.add_argument("--pins", help="list of the pins that the patch connects, for timing")
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--record", required=True, help="record of the patch (reStructuredText tables)")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except PatchError as error:
        print(f"eco patch: FAILED: {error}")
        sys.exit(1)


def log(message):
    print(f"eco patch: {message}", flush=True)


def run(arguments):
    started = time.time()
    cells = read_liberty(arguments.liberty)
    sizes = read_lef_sizes(arguments.lef)
    layout = read_def(arguments.def_file, sizes)
    netlist = read_netlist(arguments.netlist, cells)
    log(f"base {len(layout.instances)} cells and {len(layout.nets)} nets, new netlist {len(netlist.instances)} cells "
        f"({time.time() - started:.0f} s)")
    base, new = build_graphs(cells, layout, netlist)

    # Registers whose next state differs, by random simulation over the registers and ports of both
    held = {}
    for word in arguments.hold:
        port, value = word.split("=")
        held[port] = int(value)
    changed, added, removed, new_points, base_points, base_values, new_values = compare(
        base, new, arguments.patterns, arguments.seed, held)
    inserted = lambda key: key[0] == "output" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted)
    changed = [key for key in changed if not inserted(key)]
    log(f"compared {len(new_points)} points on {arguments.patterns} random patterns: {len(changed)} changed, "
        f"{len(added)} new, {len(removed)} gone ({time.time() - started:.0f} s)")
    for key in removed:
        log(f"gone from the new netlist, left in place: {' '.join(key[1:])}")
    unsupported = [key for key in changed + added if key[0] != "register"]
    if unsupported:
        raise PatchError("changed points that no spare can take: "
                         + ", ".join(" ".join(key[1:]) for key in unsupported))
    roots = changed + added
    if not roots:
        raise PatchError("no register differs from the base layout")

    # Cones of the changed and new registers
    matcher = Matcher(base, new, base_values, new_values, arguments.patterns, arguments.exact_leaves)
    new_register_keys = {register_key(new_points[key][0]): new_points[key][0] for key in added}

    def source(net):
        """What drives a net of the new netlist in the patched layout: a new cell, or a leaf of the base."""
        leaf = new.leaf_of(net)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] in new_register_keys:
                return ("new", new_register_keys[leaf[1]])
            return ("leaf", leaf)
        base_net = matcher.match(net)
        if base_net is not None:
            return ("leaf", ("net", base_net))
        return ("new", new.driver[net][0])

    gate_owner = {}
    cone_report = []
    for key in roots:
        name, nets = new_points[key]
        gates = cone(new, nets[0], matcher)
        leaves = set()
        for net in [nets[0]] + [new.instances[gate]["pins"].get(pin) for gate in gates
                                for pin in new.cells[new.instances[gate]["master"]].inputs]:
            kind, item = source(net)
            if kind == "leaf":
                leaves.add(item)
        joined = sum(1 for leaf in leaves if leaf[0] == "net")
        for gate in gates:
            gate_owner.setdefault(gate, []).append(key[1])
        change = "new" if key in added else "changed"
        cone_report.append((key[1], change, len(gates), len(leaves), joined))
        log(f"cone of {key[1]} ({change}): {len(gates)} gates, {len(leaves)} inputs, {joined} of them nets of the base")
    log(f"nets of the base that stand for new ones: {matcher.exact} compared exhaustively, {matcher.random} by random "
        "patterns alone")
    gates = list(gate_owner)
    new_registers = [new_points[key][0] for key in added]

    # Every new cell needs a spare of its kind
    cell_kind = {}
    for gate in gates:
        base_name = master_base(new.instances[gate]["master"])
        if base_name not in GATE_KINDS:
            raise PatchError(f"gate {gate} ({new.instances[gate]['master']}) has no spare kind")
        cell_kind[gate] = GATE_KINDS[base_name]
    for register in new_registers:
        instance = new.instances[register]
        if master_base(instance["master"]) not in FLOP_MASTERS:
            raise PatchError(f"new register {register} ({instance['master']}) has no spare kind")
        clock = instance["pins"].get("CLK")
        leaf = new.leaf_of(clock)
        if leaf == ("port", "core_clk"):
            cell_kind[register] = "flop"
        elif leaf == ("port", "ring_clk"):
            cell_kind[register] = "ring_flop"
        elif leaf is not None and leaf[0] == "pin" and new.cells[new.instances[new.driver[clock][0]]["master"]].kind \
                == "clock_gate":
            # The spare flops are ungated leaves, so such a register needs D = enable ? D : Q from spare gates,
            # which the stage does not build.
            gate = new.driver[clock][0]
            enable = new.instances[gate]["pins"].get("ENA")
            raise PatchError(f"new register {register} sits behind clock gate {register_key(gate)} (enable {enable}), "
                             "and the spare flops are ungated leaves; its hold multiplexer is not built")
        else:
            raise PatchError(f"new register {register} is clocked by {clock}, not by a clock port, "
                             "and no spare flop sits behind a clock gate")
    movable = gates + new_registers

    # Base nets of the leaves, with their buffered copies
    spares, free, low_nets = read_spares(layout)
    log(f"{len(spares)} spare cells in {len(low_nets)} clusters, {len(free)} free")
    base_register = {}
    for name, instance in layout.instances.items():
        cell = cells.get(instance["master"])
        if cell is not None and cell.kind in ("flop", "macro", "latch", "clock_gate"):
            base_register[register_key(name)] = name
    leaf_nets = {}

    def base_net_of_leaf(leaf, consumer):
        if leaf in leaf_nets:
            return leaf_nets[leaf]
        if leaf[0] == "net":
            net = leaf[1]
        elif leaf[0] == "port":
            net = layout.ports.get(leaf[1], {}).get("net")
            if net is None:
                raise PatchError(f"{consumer}: port {leaf[1]} is not in the base layout")
        elif leaf[0] in ("register", "pin"):
            name = base_register.get(leaf[1])
            if name is None:
                raise PatchError(f"{consumer}: {leaf[1]} is not in the base layout")
            net = layout.instances[name]["pins"].get(leaf[2])
            if net is None:
                raise PatchError(f"{consumer}: {name} has no net on pin {leaf[2]} in the base layout")
        elif leaf[0] == "const" and leaf[1] == "0":
            net = None
        else:
            raise PatchError(f"{consumer}: input {leaf} has no source in the base layout")
        leaf_nets[leaf] = (net, equivalents(base, net) if net else [])
        return leaf_nets[leaf]

    # Connections of each new cell: to other new cells, to leaves, and to the loads in the base
    inputs = {}
    neighbours = {cell: [] for cell in movable}
    for name in movable:
        instance = new.instances[name]
        connections = []
        pins = new.cells[instance["master"]].inputs if name in gates else ["D"]
        for pin in pins:
            kind, item = source(instance["pins"].get(pin))
            connections.append((pin, (kind, item)))
            if kind == "new":
                neighbours[name].append(("new", item))
                neighbours[item].append(("new", name))
            elif base_net_of_leaf(item, name)[0] is not None:
                neighbours[name].append(("leaf", item))
        inputs[name] = connections
    root_loads = {}
    for key in changed:
        register = new_points[key][0]
        base_name = base_register[key[1]]
        position = (layout.instances[base_name]["x"], layout.instances[base_name]["y"])
        kind, item = source(new.instances[register]["pins"].get("D"))
        if kind == "new":
            neighbours[item].append(("fixed", position))
        elif base_net_of_leaf(item, base_name)[0] is None:
            raise PatchError(f"{base_name}: a constant next state, which no spare gives")
        root_loads[base_name] = (kind, item)

    # Place of each new cell: the per-axis median of what it connects to, where a leaf counts at its
    # buffered copy nearest the cell. The median keeps a cone's gates beside the register that they feed
    # even where one input comes from across the die.
    def leaf_position(leaf, near):
        net, copies = leaf_nets[leaf]
        best = None
        for copy in copies:
            place = position_of_net(base, layout, copy)
            if place is not None and (best is None or distance(place, near) < distance(best, near)):
                best = place
        return best

    fixed_points = []
    for name in movable:
        for kind, item in neighbours[name]:
            if kind == "fixed":
                fixed_points.append(item)
            elif kind == "leaf":
                place = position_of_net(base, layout, leaf_nets[item][0])
                if place is not None:
                    fixed_points.append(place)
    if not fixed_points:
        raise PatchError("the patch connects to nothing in the base layout")
    start = (statistics.median(p[0] for p in fixed_points), statistics.median(p[1] for p in fixed_points))
    place = {name: start for name in movable}
    for _ in range(60):
        updated = {}
        for name in movable:
            points = []
            for kind, item in neighbours[name]:
                if kind == "new":
                    points.append(place[item])
                elif kind == "fixed":
                    points.append(item)
                else:
                    found = leaf_position(item, place[name])
                    if found is not None:
                        points.append(found)
            if points:
                updated[name] = (statistics.median(p[0] for p in points), statistics.median(p[1] for p in points))
            else:
                updated[name] = place[name]
        if updated == place:
            break
        place = updated

    # Spares: the cell with the fewest ways left within reach chooses first. Of the spares within reach of
    # its place, each way takes those with the least estimated wire: the star of its spares to the drivers
    # of its inputs and to its loads, at the spares of cells already chosen and at the places of the others.
    # A few orders drawn at random follow if that leaves a cell without spares.
    fanout = {name: [] for name in movable}
    for name in movable:
        for pin, (kind, item) in inputs[name]:
            if kind == "new":
                fanout[item].append(("new", name))
    for base_name, (kind, item) in root_loads.items():
        if kind == "new":
            instance = layout.instances[base_name]
            fanout[item].append(("fixed", (instance["x"], instance["y"])))

    def spare_place(spare_name):
        return (free[spare_name]["x"], free[spare_name]["y"])

    def input_point(source, here, result):
        kind, item = source
        if kind == "new":
            return spare_place(result[item][0][-1]) if item in result else place[item]
        if leaf_nets[item][0] is None:
            return None
        return leaf_position(item, here)

    def load_points(name, result):
        points = []
        for kind, item in fanout[name]:
            if kind == "fixed":
                points.append(item)
            elif item in result:
                chosen = result[item][0]
                points.append((sum(spare_place(spare)[0] for spare in chosen) / len(chosen),
                               sum(spare_place(spare)[1] for spare in chosen) / len(chosen)))
            else:
                points.append(place[item])
        return points

    def way_wire(name, way, chosen, result):
        total = 0.0
        for index, (kinds, pin_map) in enumerate(way):
            here = spare_place(chosen[index])
            for pin, source in inputs[name]:
                if pin in pin_map:
                    point = input_point(source, here, result)
                    if point is not None:
                        total += distance(here, point)
            total += sum(distance(here, spare_place(chosen[step])) for step in range(index) if f"_{step}" in pin_map)
        output = spare_place(chosen[-1])
        return total + sum(distance(output, point) for point in load_points(name, result))

    def options(name, taken, result, generator):
        found = []
        for rank, way in enumerate(WAYS[cell_kind[name]]):
            candidates = []
            for kinds, _ in way:
                near = sorted((distance(place[name], spare_place(spare_name)), spare_name)
                              for spare_name, spare in free.items()
                              if spare["kind"] in kinds and spare_name not in taken)
                candidates.append([spare_name for gap, spare_name in near if gap <= arguments.reach][:6])
            best = None
            for chosen in itertools.product(*candidates):
                if len(set(chosen)) < len(chosen):
                    continue
                wire = way_wire(name, way, list(chosen), result)
                if best is None or wire < best[0]:
                    best = (wire, list(chosen))
            if best is not None:
                gaps = [distance(place[name], spare_place(spare_name)) for spare_name in best[1]]
                found.append((rank + (generator.random() if generator else 0), best[0], best[1], way, gaps))
        return sorted(found, key=lambda option: option[:2])

    def assign(generator):
        taken = {}
        result = {}
        pending = list(movable)
        while pending:
            counts = {name: options(name, taken, result, generator) for name in pending}
            order = sorted(pending, key=lambda item: (len(counts[item]), generator.random() if generator else item))
            name = order[0]
            if not counts[name]:
                return None, name
            rank, wire, chosen, way, gaps = counts[name][0]
            for spare_name in chosen:
                taken[spare_name] = name
            result[name] = (chosen, way, gaps, int(rank), wire)
            pending.remove(name)
        return result, None

    assignment, failed = assign(None)
    attempts = 1
    generator = random.Random(arguments.seed)
    while assignment is None and attempts < arguments.attempts:
        assignment, _ = assign(generator)
        attempts += 1
    if assignment is None:
        kinds = sorted({kind for way in WAYS[cell_kind[failed]] for kinds, _ in way for kind in kinds})
        nearest = sorted((distance(place[failed], (spare["x"], spare["y"])), spare_name)
                         for spare_name, spare in free.items() if spare["kind"] in kinds)
        near = [f"{spare_name} {gap:.1f} um" for gap, spare_name in nearest[:4]]
        owner = ", ".join(gate_owner.get(failed, [register_key(failed)]))
        raise PatchError(f"no free spare within {arguments.reach:.1f} um of gate {failed} "
                         f"({new.instances[failed]['master']}, cone of {owner}) at "
                         f"({place[failed][0]:.1f}, {place[failed][1]:.1f}) after {attempts} orders; "
                         f"the spares of its ways ({'/'.join(kinds)}) nearest it: {', '.join(near) or 'none'}")

    # Edits: a new net on each spare output, spare inputs off their tie nets, changed registers' D pins
    edits = []
    output_net = {}
    serial = 0

    def new_net():
        nonlocal serial
        serial += 1
        edits.append(("net", f"eco_{serial}"))
        return f"eco_{serial}"

    internal = {}
    for name in movable:
        chosen, way, gaps, rank, wire = assignment[name]
        if name in new_registers:
            output_net[name] = spares[chosen[0]]["pins"].get("QN")
            if output_net[name] is None:
                raise PatchError(f"spare flop {chosen[0]} has no net on QN")
            continue
        nets = []
        for spare_name in chosen:
            nets.append(new_net())
            edits.append(("connect", spare_name, OUTPUT_PIN, nets[-1]))
        internal[name] = nets
        output_net[name] = nets[-1]

    def source_net(source, near):
        kind, item = source
        if kind == "new":
            return output_net[item]
        net, copies = leaf_nets[item]
        if net is None:
            return None
        return min(copies, key=lambda copy: distance(position_of_net(base, layout, copy) or (1e9, 1e9), near))

    touched = set(output_net.values())
    eco_pins = []
    for name in movable:
        chosen, way, gaps, rank, wire = assignment[name]
        for index, (spare_name, (kinds, pin_map)) in enumerate(zip(chosen, way)):
            spare = spares[spare_name]
            touched.add(low_nets[spare["cluster"]])
            sources = [(pin, source_net(source, (spare["x"], spare["y"]))) for pin, source in inputs[name]]
            sources += [(f"_{step}", internal[name][step]) for step in range(index)]
            for pin, net in sources:
                for spare_pin in pin_map.get(pin, []):
                    if net is not None:
                        edits.append(("connect", spare_name, spare_pin, net))
                        touched.add(net)
            eco_pins.append(f"{spare_name}/{'QN' if name in new_registers else OUTPUT_PIN}")
    for base_name, source in root_loads.items():
        instance = layout.instances[base_name]
        net = source_net(source, (instance["x"], instance["y"]))
        edits.append(("connect", base_name, "D", net))
        touched.update([net, instance["pins"].get("D")])
        eco_pins.append(f"{base_name}/D")
    touched.discard(None)

    # Estimated wire of each new net: half-perimeter of its pins, and the star from its driver
    net_pins = {}
    for edit in edits:
        if edit[0] == "connect" and edit[3].startswith("eco_"):
            instance = spares.get(edit[1]) or layout.instances[edit[1]]
            net_pins.setdefault(edit[3], []).append((edit[1], edit[2], (instance["x"], instance["y"])))
    net_rows = []
    for net in sorted(net_pins, key=lambda item: int(item.split("_")[1])):
        pins = net_pins[net]
        driver = [pin for pin in pins if pin[1] == OUTPUT_PIN][0]
        loads = [pin for pin in pins if pin is not driver]
        xs = [pin[2][0] for pin in pins]
        ys = [pin[2][1] for pin in pins]
        half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
        star = sum(distance(driver[2], pin[2]) for pin in loads)
        net_rows.append([net, f"{driver[0]}/{driver[1]}", str(len(loads)), f"{half_perimeter:.1f}", f"{star:.1f}"])

    with open(arguments.edits, "w") as handle:
        for edit in edits:
            handle.write(" ".join(edit) + "\n")
        for net in sorted(touched):
            handle.write(f"reroute {net}\n")
    if arguments.pins:
        with open(arguments.pins, "w") as handle:
            handle.write("\n".join(eco_pins) + "\n")

    # Record
    lines = ["Cones copied", "~~~~~~~~~~~~", ""]
    lines += table(["Register", "Change", "Gates", "Inputs", "Nets of the base"],
                   [[name, change, str(count), str(leaves), str(joined)] for name, change, count, leaves, joined in cone_report])
    lines += ["", "Spares used", "~~~~~~~~~~~", ""]
    rows = []
    used = 0
    for name in movable:
        chosen, way, gaps, rank, wire = assignment[name]
        note = "" if rank == 0 else ("stands in" if len(chosen) == 1 else "chain of two")
        for spare_name, gap in zip(chosen, gaps):
            spare = spares[spare_name]
            rows.append([name, master_base(new.instances[name]["master"]), spare_name,
                         f"{place[name][0]:.1f}, {place[name][1]:.1f}", f"{spare['x']:.1f}, {spare['y']:.1f}",
                         f"{gap:.1f}", f"{wire:.1f}", note])
            used += 1
    lines += table(["New cell", "Function", "Spare", "Place (um)", "Spare at (um)", "Distance (um)", "Wire (um)", "Note"],
                   rows)
    lines += ["", f"Reach {arguments.reach:.1f} um. {used} spares used for {len(movable)} new cells, of {len(free)} free; "
              f"{len(touched)} nets to reroute. The wire is the estimate that chose the cell's spares.", ""]
    lines += ["New nets", "~~~~~~~~", ""]
    lines += table(["Net", "Driver", "Loads", "Half-perimeter (um)", "Star (um)"], net_rows)
    lines += [""]
    with open(arguments.record, "w") as handle:
        handle.write("\n".join(lines))
    for row in rows:
        log(f"{row[0]} ({row[1]}) on {row[2]}, {row[5]} um from its place {row[3]}, wire {row[6]} um"
            f"{' (' + row[7] + ')' if row[7] else ''}")
    for row in net_rows:
        log(f"new net {row[0]} from {row[1]}, {row[2]} loads, half-perimeter {row[3]} um")
    log(f"{used} spares used for {len(movable)} new cells, {len(edits)} edits, {len(touched)} nets to reroute ({time.time() - started:.0f} s)")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


if __name__ == "__main__":
    main()
