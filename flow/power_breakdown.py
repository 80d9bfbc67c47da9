#!/usr/bin/env python3
"""Power at the typical corner on the workload, clock gating, idle registers and cell area of a signed-off layout."""

import argparse
import collections
import json
import os
import re
import sys

from check_floorplan import core_box, read_def, read_lef
from check_scan_shift import read_netlist

CLOCK_PORTS = ("core_clk", "ring_clk")
SPLIT_UNITS = ("u_line_cache", "u_fill_unit")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REPAIR_NAMES = re.compile(r"^(rebuffer|remap|load_slew|input|output|port_buffer|scan_out_buffer)")
INDEX = re.compile(r"\[\d+\]")
IDLE_LIMITS = (0.01, 0.10)
KINDS = {"DFFE_PP": "enabled", "DFF_P": "plain", "SDFF_PP0": "reset"}
CLOCK_TREE = "clock tree"
NO_UNIT = "no unit"


# Netlist

class Design:
    """Connectivity of a flat netlist: the driver and the loads of every net, with pin directions from the LEF."""

    def __init__(self, path, masters):
        self.ports, self.instances = read_netlist(path, masters)
        self.masters = masters
        for name, (master, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                if net.startswith("{"):
                    del pins[pin]
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            view = masters[master]["pins"]
            for pin, net in pins.items():
                if pin not in view:
                    sys.exit(f"power breakdown: {master} has no pin {pin} ({name})")
                direction = view[pin]["direction"]
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        self.clock_nets, self.clock_cells = self.trace_clocks()

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_macro(self, name):
        return self.masters[self.master(name)]["class"][:1] == ["BLOCK"]

    def is_cell(self, name):
        return self.masters[self.master(name)]["class"] == ["CORE"]

    def is_standard(self, name):
        kind = self.masters[self.master(name)]["class"]
        return kind[:1] == ["CORE"] and kind[1:] not in (["SPACER"], ["WELLTAP"])

    def trace_clocks(self):
        """Nets from the clock ports through buffers, inverters and clock gates, and the cells that drive them."""
        nets, cells = set(), set()
        queue = [port for port in CLOCK_PORTS if port in self.ports]
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if CLOCK_GATE.match(master) and pin == "CLK":
                    output = self.pin_net(name, "GCLK")
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pin_net(name, "Y")
                else:
                    continue
                if output:
                    cells.add(name)
                    queue.append(output)
        return nets, cells

    def clock_path(self, name):
        """Clock gate, leaf buffer and clock port above a register's clock pin."""
        gate = leaf = None
        net = self.pin_net(name, "CLK")
        while net is not None and net not in self.ports:
            driver = self.driver.get(net)
            if driver is None:
                return gate, leaf, None
            cell, _ = driver
            master = self.master(cell)
            if CLOCK_GATE.match(master):
                gate = gate or cell
                net = self.pin_net(cell, "CLK")
            else:
                if leaf is None:
                    leaf = cell
                net = self.pin_net(cell, "A")
        return gate, leaf, net


def unit_of_name(name):
    if not name.startswith("u_"):
        return None
    parts = name.split(".")
    if parts[0] in SPLIT_UNITS and len(parts) > 2 and parts[1].startswith("u_"):
        if parts[1].startswith("u_bank_"):
            return f"{parts[0]}.u_bank_R_C"
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def assign_units(design):
    """Registers, gates and macros carry their unit in their name. Other logic takes the unit of the nearest
    of these that it feeds, else of the nearest that feeds it; the cells of the clock nets are the clock tree."""
    units = {}
    outputs = collections.defaultdict(list)
    for net, (name, _) in design.driver.items():
        outputs[name].append(net)
    for name in design.instances:
        if not (design.is_cell(name) or design.is_macro(name)):
            continue
        if name in design.clock_cells and not CLOCK_GATE.match(design.master(name)):
            units[name] = CLOCK_TREE
        elif unit_of_name(name):
            units[name] = unit_of_name(name)
    queue = collections.deque(name for name, unit in units.items() if unit != CLOCK_TREE)
    while queue:
        name = queue.popleft()
        for net in design.instances[name][1].values():
            if net in design.clock_nets or net not in design.driver:
                continue
            driver = design.driver[net][0]
            if driver in units or not design.is_standard(driver):
                continue
            units[driver] = units[name]
            queue.append(driver)
    queue = collections.deque(name for name, unit in units.items() if unit != CLOCK_TREE)
    while queue:
        name = queue.popleft()
        for net in outputs[name]:
            if net in design.clock_nets:
                continue
            for load, _ in design.loads.get(net, []):
                if load in units or not design.is_standard(load):
                    continue
                units[load] = units[name]
                queue.append(load)
    for name in design.instances:
        if design.is_standard(name) and name not in units:
            units[name] = NO_UNIT
    return units


def register_name(name):
    """Register of a flop, without bit indices and the synthesis suffix."""
    base, _, suffix = name.partition("$")
    return INDEX.sub("[]", base), suffix.strip("_")


# Sign-off outputs

def read_power(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power breakdown: unexpected header in {path}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                sys.exit(f"power breakdown: {path}:{number}: unparsed line")
            table[words[0]] = (words[1], *map(float, words[2:]))
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate (transitions a second) and share of time high of each pin (instance.PIN) and port."""
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                sys.exit(f"power breakdown: {path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power breakdown: no activity in {path}")
    return activity


def read_clock_slews(path):
    """Rise and fall slew (ps) at every register clock pin, from the timing facts of the typical corner."""
    slews = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("register\t"):
                words = line.rstrip("\n").split("\t")
                slews[words[1]] = (1000 * float(words[6]), 1000 * float(words[7]))
    if not slews:
        sys.exit(f"power breakdown: no register lines in {path}")
    return slews


def read_wire_caps(path):
    """Wire capacitance (pF) of every net of a SPEF."""
    names, caps = {}, {}
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(cap)
            elif section == "names" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "names" and line.startswith("*PORTS"):
                section = None
    if not caps:
        sys.exit(f"power breakdown: no *D_NET in {path}")
    return caps


# Liberty: internal power of the register clock pins

def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("power breakdown: unbalanced Liberty group")


def groups(text, head):
    for match in re.finditer(head, text):
        start = text.index("{", match.end() - 1)
        yield match, text[start:group_end(text, start)]


def numbers(text):
    return [float(value) for value in re.sub(r'[\\"\s]', "", text).split(",") if value]


def read_table(body, kind):
    match = re.search(kind + r"\s*\(\s*(\w+)\s*\)\s*\{", body)
    if not match:
        return None
    block = body[match.end() - 1:group_end(body, match.end() - 1)]
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", block, re.S).group(1))
    index = re.search(r"index_1\s*\((.*?)\)\s*;", block, re.S)
    return (numbers(index.group(1)) if index else [0.0], values)


def read_clock_power(paths, cells):
    """Internal power groups of the CLK pin of each named cell: when, related supply, rise and fall tables."""
    found, voltage = {}, None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        voltage = float(nominal.group(1)) if nominal else voltage
        for match, body in groups(text, r"\bcell\s*\(\s*(\S+?)\s*\)\s*\{"):
            if match.group(1) not in cells:
                continue
            entries = []
            for _, pin in groups(body, r"\bpin\s*\(\s*CLK\s*\)\s*\{"):
                for _, power in groups(pin, r"\binternal_power\s*\(\s*\)\s*\{"):
                    when = re.search(r'when\s*:\s*"([^"]*)"', power)
                    supply = re.search(r"related_pg_pin\s*:\s*(\w+)", power)
                    entries.append((when.group(1) if when else "", supply.group(1) if supply else "",
                                    read_table(power, "rise_power"), read_table(power, "fall_power")))
            found[match.group(1)] = entries
    missing = sorted(set(cells) - set(found))
    if missing:
        sys.exit(f"power breakdown: no Liberty view of {', '.join(missing)}")
    if voltage is None:
        sys.exit("power breakdown: no nom_voltage in the Liberty files")
    return found, voltage


def interpolate(table, x):
    if table is None:
        return 0.0
    index, values = table
    if len(index) == 1 or len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if x <= index[low + 1] or low == len(index) - 2:
            break
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


def probability(expression, duties):
    """Chance that a Liberty when condition holds, with its pins independent at their shares of time high."""
    if not expression:
        return 1.0
    if "+" not in expression:
        chance = 1.0
        for negated, name in re.findall(r"(!?)\s*([A-Za-z_]\w*)", expression):
            duty = duties.get(name, 0.0)
            chance *= 1.0 - duty if negated else duty
        return chance
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    total = 0.0
    for state in range(1 << len(names)):
        values = {name: bool(state >> bit & 1) for bit, name in enumerate(names)}
        if eval(code, {}, values):
            chance = 1.0
            for name in names:
                duty = duties.get(name, 0.0)
                chance *= duty if values[name] else 1.0 - duty
            total += chance
    return total


def clock_pin_power(entries, density, slews, duties):
    """Watts at a register clock pin: each rise and fall costs the tables' energy (fJ, VDD and VSS) at the pin's slew."""
    energy = 0.0
    for when, _, rise, fall in entries:
        chance = probability(when, duties)
        energy += chance * (interpolate(rise, slews[0]) + interpolate(fall, slews[1])) / 2
    return energy * 1e-15 * density


# Report helpers

def table(title, header, rows, note=None):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = [title, ""]
    for number, row in enumerate([header, *rows]):
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n\n"


def mw(watts):
    return f"{1e3 * watts:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


# Power by group and unit

def power_group(design, name):
    master = design.master(name)
    if design.is_macro(name):
        return "macros"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if name in design.clock_cells:
        if name.startswith("clkbuf_leaf_"):
            return "clock tree leaf buffers"
        if name.startswith("clkbuf_macro"):
            return "clock tree macro buffers"
        return "clock tree root and trunk buffers"
    if REGISTER.match(master):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if REPAIR_NAMES.match(name):
        return "repair buffers"
    if BUFFER.match(master):
        net = design.pin_net(name, "Y")
        if design.ports.get(net) == "output":
            return "repair buffers"
    return "combinational logic"


GROUP_ORDER = ["clock gates", "clock tree root and trunk buffers", "clock tree leaf buffers",
               "clock tree macro buffers", "register clock pins", "registers", "combinational logic",
               "hold buffers", "repair buffers"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the release (final.v, floorplan.def, synth/)")
    parser.add_argument("--signoff", required=True, help="output folder of the release's sign-off run")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty files of the registers")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    inputs = {
        "final": os.path.join(arguments.build, "final.v"),
        "synth": os.path.join(arguments.build, "synth", "synth.v"),
        "floorplan": os.path.join(arguments.build, "floorplan.def"),
        "power": os.path.join(arguments.signoff, "power", "instances.tsv"),
        "activity": os.path.join(arguments.signoff, "activity", "activity.tcl"),
        "slews": os.path.join(arguments.signoff, "timing", "func", "TT", "sta.tsv"),
        "spef": os.path.join(arguments.signoff, "parasitics", "TT.spef"),
        "report": os.path.join(arguments.signoff, "report.json"),
    }
    for path in [*inputs.values(), *arguments.lef, *arguments.liberty]:
        if not os.path.isfile(path):
            sys.exit(f"power breakdown: missing file {path}")

    masters = read_lef(arguments.lef)

    def size(master):
        return masters[master]["width"] * masters[master]["height"]

    design = Design(inputs["final"], masters)
    units = assign_units(design)
    power = read_power(inputs["power"])
    activity = read_activity(inputs["activity"])
    with open(inputs["report"]) as handle:
        figures = json.load(handle)["figures"]
    cells = [name for name in design.instances if design.is_standard(name) or design.is_macro(name)]
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit(f"power breakdown: {len(missing)} instances have no power line, such as {missing[0]}")
    text = [f"Power, clock gating and cell area\nbuild {arguments.build}\nsign-off run {arguments.signoff} "
            f"(total {figures['power_mw']:.2f} mW, of which macros {figures['macro_power_mw']:.2f} mW)\n\n"]

    # Clock frequency of each register, from the toggle rate of the clock port that reaches it
    registers = [name for name in cells if REGISTER.match(design.master(name))]
    clock_of, gate_of = {}, {}
    for name in registers:
        gate, _, port = design.clock_path(name)
        if port not in CLOCK_PORTS:
            sys.exit(f"power breakdown: no clock port reaches {name}")
        clock_of[name], gate_of[name] = port, gate
    cycles = {port: activity[port][0] / 2 for port in CLOCK_PORTS}

    # Clock pin share of each register's internal power
    slews = read_clock_slews(inputs["slews"])
    register_masters = sorted({design.master(name) for name in registers})
    clock_tables, voltage = read_clock_power(arguments.liberty, register_masters)
    clock_pin = {}
    for name in registers:
        duties = {pin: activity.get(f"{name}.{pin}", (0.0, 0.0))[1] for pin in ("D", "SE", "SI", "QN")}
        density = activity[f"{name}.CLK"][0]
        clock_pin[name] = clock_pin_power(clock_tables[design.master(name)], density, slews[f"{name}/CLK"], duties)

    # The estimate is held against registers whose data pins never moved, where the clock pin is all there is.
    still = [name for name in registers if all(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] == 0
                                                  for pin in ("D", "SI", "QN"))]
    ratio = (sum(clock_pin[name] for name in still) / sum(power[name][1] for name in still)) if still else 0.0

    # Wire share of the switching power: half C V squared at the driver's toggle rate
    wire_caps = read_wire_caps(inputs["spef"])
    wire = collections.Counter()
    unmatched = 0
    for net, cap in wire_caps.items():
        driver = design.driver.get(net)
        if driver:
            name, pin = driver
            rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
        elif design.ports.get(net) == "input":
            name, rate = None, activity.get(net, (0.0, 0.0))[0]
        else:
            unmatched += 1
            continue
        wire[name] += 0.5 * cap * 1e-12 * voltage ** 2 * rate

    # Power by group
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    group_of = {}
    for name in cells:
        group = power_group(design, name)
        group_of[name] = group
        _, internal, switching, leakage, total = power[name]
        row = totals[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        row[5] += wire[name]
    pins = sum(clock_pin.values())
    totals["register clock pins"] = [len(registers), pins, 0.0, 0.0, pins, 0.0]
    totals["registers"][1] -= pins
    totals["registers"][4] -= pins
    cell_total = sum(row[4] for group, row in totals.items() if group != "macros")
    rows = []
    for group in GROUP_ORDER:
        row = totals[group]
        rows.append([group, row[0], mw(row[1]), mw(row[2]), mw(row[3]), mw(row[4]), mw(row[5]), percent(row[4], cell_total)])
    clock_total = sum(totals[group][4] for group in GROUP_ORDER[:5])
    standard = [sum(totals[group][column] for group in GROUP_ORDER) for column in range(6)]
    standard[0] -= len(registers)
    rows.append(["standard cells", standard[0], mw(standard[1]), mw(standard[2]), mw(standard[3]), mw(standard[4]),
                 mw(standard[5]), "100.0"])
    macro = totals["macros"]
    rows.append(["macros, Liberty", macro[0], mw(macro[1]), mw(macro[2]), mw(macro[3]), mw(macro[4]), mw(macro[5]), ""])
    estimate = figures["macro_power_mw"] / 1e3
    rows.append(["macros, sign-off estimate", macro[0], "", "", "", mw(estimate), "", ""])
    rows.append(["design, sign-off", "", "", "", "", mw(standard[4] + estimate), "", ""])
    text.append(table(
        "Power at TT on the workload by group (mW)",
        ["group", "cells", "internal", "switching", "leakage", "total", "wire", "cells %"], rows,
        f"The clock network (gates, tree and register clock pins) takes {mw(clock_total)} mW, "
        f"{percent(clock_total, cell_total)}% of the standard cells' power.\n"
        f"Register clock pins: Liberty's CLK internal_power tables (VDD and VSS) at each pin's TT clock slew, "
        f"weighted by the chance of each when condition\nfrom the pins' shares of time high, times the CLK toggle "
        f"rate. On the {len(still)} registers whose D, SI and QN never toggled, where the\nclock pin is all of the "
        f"internal power, the estimate is {ratio:.3f} times the sign-off figure.\n"
        f"Wire: half C V squared at {voltage} V of each net's extracted wire capacitance (TT.spef) at its driver's "
        f"toggle rate, on {len(wire_caps) - unmatched} of\n{len(wire_caps)} extracted nets ({mw(wire[None])} mW on "
        f"nets that input ports drive). The rest of the switching power charges pin capacitance.\nThe sign-off estimate "
        f"of the macros is their Liberty power plus power.macro_mw of the limits."))

    # Repair cells by the step that added them
    repairs = collections.defaultdict(list)
    for name in cells:
        if group_of[name] == "repair buffers":
            prefix = re.match(r"[a-z_]*", name).group(0).rstrip("_")
            kind = {"input": "port buffers", "output": "port buffers", "port_buffer": "port buffers",
                    "scan_out_buffer": "port buffers", "": "synthesized output port buffers"}.get(prefix, prefix)
            repairs[kind].append(name)
    rows = [[kind, len(names), f"{sum(size(design.master(name)) for name in names):.1f}",
             mw(sum(power[name][4] for name in names))] for kind, names in sorted(repairs.items())]
    text.append(table("Repair cells by kind", ["kind", "cells", "area um2", "total mW"], rows))

    # Power by unit
    by_unit = collections.defaultdict(collections.Counter)
    for name in cells:
        unit = units.get(name, NO_UNIT)
        group = group_of[name]
        record = by_unit[unit]
        record["cells"] += 1
        record["total"] += power[name][4]
        record["switching"] += power[name][2]
        record["wire"] += wire[name]
        record["leakage"] += power[name][3]
        if group == "registers":
            record["registers"] += power[name][4] - clock_pin[name]
            record["clock pins"] += clock_pin[name]
            record["flops"] += 1
        elif group == "clock gates":
            record["clock gates"] += power[name][4]
        elif group == "hold buffers":
            record["hold"] += power[name][4]
        elif group == "repair buffers":
            record["repair"] += power[name][4]
        elif group == "macros":
            record["macros"] += power[name][4]
        elif group.startswith("clock tree"):
            record["tree"] += power[name][4]
        else:
            record["logic"] += power[name][4]
    rows = []
    for unit, record in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, record["cells"], record["flops"], mw(record["clock pins"] + record["clock gates"] + record["tree"]),
                     mw(record["registers"]), mw(record["logic"]), mw(record["hold"]), mw(record["repair"]),
                     mw(record["macros"]), mw(record["switching"]), mw(record["wire"]), mw(record["total"])])
    text.append(table(
        "Power at TT on the workload by RTL unit (mW)",
        ["unit", "cells", "flops", "clock", "registers", "logic", "hold", "repair", "macros", "switching", "wire",
         "total"], rows,
        "Clock: the unit's register clock pins and clock gates (the tree buffers are their own row). Registers: the "
        "rest of their power.\nLogic, hold and repair cells without a name of their unit take the unit of the nearest "
        "register or macro that they feed,\nelse of the nearest that feeds them."))

    # Leakage by threshold voltage
    flavors = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in cells:
        if design.is_macro(name):
            continue
        master = design.master(name)
        flavor = "SLVT (_SL)" if master.endswith("_SL") else "LVT (_L)" if master.endswith("_L") else "other"
        record = flavors[flavor]
        record[0] += 1
        record[1] += size(master)
        record[2] += power[name][3]
    leak_total = sum(record[2] for record in flavors.values())
    text.append(table(
        "Leakage of the standard cells at TT by threshold voltage",
        ["flavor", "cells", "area um2", "leakage uW", "% of leakage"],
        [[flavor, record[0], f"{record[1]:.1f}", f"{1e6 * record[2]:.2f}", percent(record[2], leak_total)]
         for flavor, record in sorted(flavors.items())]))

    # Clock gating
    gated = collections.Counter()
    flops = collections.Counter()
    for name in registers:
        unit = units[name]
        flops[unit] += 1
        if gate_of[name]:
            gated[unit] += 1
    rows = [[unit, flops[unit], gated[unit], percent(gated[unit], flops[unit])] for unit in sorted(flops)]
    rows.append(["all", sum(flops.values()), sum(gated.values()), percent(sum(gated.values()), sum(flops.values()))])
    text.append(table("Registers behind a clock gate", ["unit", "flops", "gated", "% gated"], rows))

    behind = collections.defaultdict(list)
    for name in registers:
        if gate_of[name]:
            behind[gate_of[name]].append(name)
    structures = collections.defaultdict(list)
    for gate in (name for name in cells if CLOCK_GATE.match(design.master(name))):
        structures[INDEX.sub("[]", gate)].append(gate)
    rows = []
    for structure, gates in sorted(structures.items(), key=lambda item: -sum(
            power[flop][4] for gate in item[1] for flop in behind[gate])):
        duties = [activity[f"{gate}.ENA"][1] for gate in gates]
        held = [flop for gate in gates for flop in behind[gate]]
        rows.append([structure.removesuffix(".u_cell"), len(gates), len(held), f"{min(duties):.4f}",
                     f"{sum(duties) / len(duties):.4f}", f"{max(duties):.4f}",
                     mw(sum(power[gate][4] for gate in gates)), mw(sum(power[flop][4] for flop in held))])
    text.append(table(
        "Clock gates by structure: enable duty on the workload (share of time ENA is high)",
        ["structure", "gates", "flops", "duty min", "mean", "max", "gates mW", "flops mW"], rows))

    # Registers that keep their value
    idle = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": 0.0, "toggles": 0.0, "kinds": set(),
                                            **{limit: [0, 0.0] for limit in IDLE_LIMITS}})
    for name in registers:
        if gate_of[name]:
            continue
        register, kind = register_name(name)
        share = activity.get(f"{name}.QN", (0.0, 0.0))[0] / 2 / cycles[clock_of[name]]
        record = idle[(units[name], register)]
        record["flops"] += 1
        record["power"] += power[name][4]
        record["clock"] += clock_pin[name]
        record["toggles"] += share
        record["kinds"].add(kind)
        for limit in IDLE_LIMITS:
            if share < limit:
                record[limit][0] += 1
                record[limit][1] += power[name][4]
    ungated = [name for name in registers if not gate_of[name]]
    below = {limit: [name for name in ungated if activity.get(f"{name}.QN", (0.0, 0.0))[0] / 2
                     / cycles[clock_of[name]] < limit] for limit in IDLE_LIMITS}
    rows = []
    for (unit, register), record in sorted(idle.items(), key=lambda item: -item[1][IDLE_LIMITS[0]][1]):
        if not record[IDLE_LIMITS[-1]][0]:
            continue
        kinds = ", ".join(sorted(KINDS.get(kind, kind) for kind in record["kinds"]))
        rows.append([register, record["flops"], f"{100 * record['toggles'] / record['flops']:.2f}",
                     record[0.01][0], mw(record[0.01][1]), record[0.10][0], mw(record[0.10][1]), mw(record["power"]),
                     mw(record["clock"]), kinds])
    summary = ", ".join(f"{len(below[limit])} toggle in under {100 * limit:.0f}% of cycles "
                        f"({mw(sum(power[name][4] for name in below[limit]))} mW)" for limit in IDLE_LIMITS)
    text.append(table(
        "Ungated registers that keep their value: Q toggles a cycle, by register",
        ["register", "flops", "toggle %", "<1% n", "<1% mW", "<10% n", "<10% mW", "all mW", "clock pins mW", "kind"],
        rows,
        f"Of {len(ungated)} ungated flops, {summary}. Toggle %: the register's mean share of clock cycles in which "
        f"Q changes.\nKind: enabled registers hold through a recirculating multiplexer ($_DFFE_PP_), plain ones load "
        f"every cycle ($_DFF_P_),\nreset ones every cycle with a synchronous reset ($_SDFF_PP0_)."))

    # Cell area by unit: synthesis, the floorplan's starting cells, final
    synth = Design(inputs["synth"], masters)
    synth_units = assign_units(synth)
    floorplan = read_def(inputs["floorplan"])
    area = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    counted = [0, 0, 0]

    for name in synth.instances:
        if synth.is_cell(name):
            area[synth_units[name]][0] += size(synth.master(name))
            counted[0] += 1
    for name, component in floorplan["components"].items():
        if masters.get(component["master"], {}).get("class") == ["CORE"]:
            area[synth_units.get(name, "added at the floorplan")][1] += size(component["master"])
            counted[1] += 1
    for name in design.instances:
        if design.is_cell(name):
            area[units[name]][2] += size(design.master(name))
            counted[2] += 1
    sums = [sum(record[stage] for record in area.values()) for stage in range(3)]
    rows = [[unit, f"{record[0]:.1f}", f"{record[1]:.1f}", f"{record[2]:.1f}",
             f"{100 * (record[2] - record[0]) / record[0]:+.0f}" if record[0] else ""]
            for unit, record in sorted(area.items(), key=lambda item: -item[1][2])]
    rows.append(["all", *(f"{value:.1f}" for value in sums), f"{100 * (sums[2] - sums[0]) / sums[0]:+.0f}"])
    rows.append(["cells", *counted, ""])
    text.append(table(
        "Standard-cell area by unit (um2, LEF sizes, CLASS CORE cells as the outline check counts them)",
        ["unit", "synthesis", "floorplan", "final", "% final/synth"], rows,
        "Final units as for power; the floorplan's cells take the unit of their synthesized namesake, since the "
        "floorplan only swaps in scan flops."))

    # Starting utilization, as the outline check computes it from the floorplan's DEF
    core = core_box(floorplan)
    cell_area = sum(size(component["master"]) for component in floorplan["components"].values()
                    if masters.get(component["master"], {}).get("class") == ["CORE"])
    macro_area = sum(size(component["master"]) for component in floorplan["components"].values()
                     if masters.get(component["master"], {}).get("class", [])[:1] == ["BLOCK"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    die = floorplan["die"]
    lines = [
        "Starting utilization (flow/check_outline.py: CLASS CORE cells and BLOCK macros of the floorplan's DEF over the "
        "rows' box)",
        "",
        f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core (rows) {core_width:.3f} x {core_height:.3f} um "
        f"= {core_area:.3f} um2",
        f"cells {cell_area:.3f} um2 + macros {macro_area:.3f} um2 = {cell_area + macro_area:.3f} um2",
        f"utilization {cell_area + macro_area:.3f} / {core_area:.3f} = {100 * (cell_area + macro_area) / core_area:.2f}%",
    ]
    for target in (0.48, 0.49):
        allowed = target * core_area - macro_area
        lines.append(f"at {100 * target:.0f}%: {target} x {core_area:.3f} - {macro_area:.3f} = {allowed:.3f} um2 of "
                     f"cells, {cell_area - allowed:+.3f} um2 against the floorplan's")
    text.append("\n".join(lines) + "\n\n")

    with open(arguments.output, "w") as handle:
        handle.write("".join(text))
    print(f"power breakdown: {arguments.output}")


if __name__ == "__main__":
    main()
