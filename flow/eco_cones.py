#!/usr/bin/env python3
"""Inputs of the proof of a metal-only ECO's netlist: spare flops named as their registers, and the patched cones."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Cell, Graph, PatchError, read_liberty, read_netlist, register_key  # noqa: E402

SPARE_FLOP = re.compile(r"^spare_\d+_(flop|ring_flop)$")
MODULE = "eco_cones"


def fail(message):
    sys.exit(f"eco cones: FAILED: {message}")


def record_tables(path):
    """The tables of the patch record, as lists of rows keyed by their headers."""
    tables = {}
    title = None
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"~+", lines[index + 1]) and line.strip():
            title = line.strip()
            index += 2
            continue
        if re.fullmatch(r"=+(  +=+)*", line):
            starts = [match.start() for match in re.finditer(r"=+", line)]

            def cells(text):
                return [text[start:(starts[column + 1] if column + 1 < len(starts) else None)].strip()
                        for column, start in enumerate(starts)]

            header = cells(lines[index + 1])
            rows = []
            index += 3
            while index < len(lines) and not re.fullmatch(r"=+(  +=+)*", lines[index]):
                rows.append(dict(zip(header, cells(lines[index]))))
                index += 1
            tables[title] = rows
        index += 1
    return tables


def patched_registers(record, edits):
    """Each patched register: its name, whether it is new, and the spare flop that holds a new one."""
    tables = record_tables(record)
    if "Cones copied" not in tables or "Spares used" not in tables:
        fail(f"{record} lacks the tables of copied cones and used spares")
    holders = {}
    for row in tables["Spares used"]:
        if SPARE_FLOP.match(row["Spare"]):
            holders[register_key(row["New cell"])] = row["Spare"]
    d_edits = {}
    for line in open(edits):
        words = line.split()
        if len(words) == 4 and words[0] == "connect" and words[2] == "D":
            d_edits[register_key(words[1])] = words[3]
    registers = []
    for row in tables["Cones copied"]:
        name = row["Register"]
        new = row["Change"] == "new"
        spare = holders.get(name) if new else None
        if new and spare is None:
            fail(f"new register {name} has no spare flop in the record")
        if (spare or name) not in d_edits:
            fail(f"the edit list connects no D pin of {spare or name}")
        registers.append((name, new, spare))
    if not registers:
        fail(f"{record} lists no cone")
    return registers


def add_fill_masters(text, cells):
    """Fill and tap cells have no Liberty view; they take part in no cone."""
    for master in set(re.findall(r"^\s*(\S+)\s+\S+\s*\(\s*\)\s*;", text, re.M)):
        cells.setdefault(master, Cell(master))
        cells[master].evaluate = {}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def read_flat(text, cells, scratch):
    add_fill_masters(text, cells)
    with open(scratch, "w") as handle:
        handle.write(text)
    try:
        return read_netlist(scratch, cells)
    except PatchError as error:
        fail(str(error))
    finally:
        os.remove(scratch)


def rename_holders(text, registers, synthesis):
    """The netlist with each spare flop that holds a new register named as that register is in synthesis."""
    for name, new, spare in registers:
        if not new:
            continue
        target = next((instance for instance in synthesis.instances if register_key(instance) == name), None)
        if target is None:
            fail(f"synthesis has no register {name}")
        pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{len(found)} instances named {spare} in the netlist, expected 1")
        if re.search(r"\s" + re.escape(escaped(target).strip()) + r"\s", text):
            fail(f"the netlist already holds {target}")
        text = pattern.sub(lambda match: match.group(1) + escaped(target) + match.group(2), text)
    return text


def cone_module(graph, roots, out_path):
    """A module of the cones of the root D nets, whose inputs are the leaves by name: a register's value
    (its D at the last edge), a port, a macro or clock gate pin. Returns the gate count and the leaf names."""
    gates = []
    seen_gates = set()
    leaves = {}
    constants = {}
    stack = [net for _, net in roots]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        leaf = graph.leaf_of(net)
        if leaf is not None:
            if leaf[0] == "undriven":
                fail(f"net {net} in a cone has no driver")
            if leaf[0] == "const":
                constants[net] = leaf[1]
                continue
            if leaf[0] == "register":
                name, pin = graph.driver[net]
                cell = graph.cells[graph.instances[name]["master"]]
                values = []
                for stored in (0, 1):
                    state = stored ^ 1 if cell.state_inverted else stored
                    values.append(cell.evaluate[pin]({cell.state[0]: -state, cell.state[1]: -(state ^ 1)}) & 1)
                if values not in ([0, 1], [1, 0]):
                    fail(f"register {name} pin {pin} does not follow its state")
                leaves[net] = (leaf[1], values == [1, 0])
            elif leaf[0] == "port":
                leaves[net] = (leaf[1], False)
            else:
                leaves[net] = (f"{leaf[1]}/{leaf[2]}", False)
            continue
        name, _ = graph.driver[net]
        if name not in seen_gates:
            seen_gates.add(name)
            gates.append(name)
        instance = graph.instances[name]
        for pin in graph.cells[instance["master"]].inputs:
            if instance["pins"].get(pin) is not None:
                stack.append(instance["pins"][pin])

    inputs = sorted({port for port, _ in leaves.values()})
    outputs = [f"{register}/D" for register, _ in roots]
    nets = set(leaves) | set(constants)
    for name in gates:
        nets.update(graph.instances[name]["pins"].values())
    # A port's own net is the input itself; any other net must not take a port's name
    nets -= {net for net, (port, _) in leaves.items() if net == port}
    clash = nets & set(inputs + outputs)
    if clash:
        fail(f"nets named as cone ports: {' '.join(sorted(clash))}")
    lines = [f"module {MODULE} ({', '.join(escaped(port) for port in inputs + outputs)});"]
    lines += [f"  input {escaped(port)};" for port in inputs]
    lines += [f"  output {escaped(port)};" for port in outputs]
    lines += [f"  wire {escaped(net)};" for net in sorted(nets)]
    for net, (port, inverted) in sorted(leaves.items()):
        if net == port:
            continue
        lines.append(f"  assign {escaped(net)} = {'~' if inverted else ''}{escaped(port)};")
    for net, value in sorted(constants.items()):
        lines.append(f"  assign {escaped(net)} = 1'b{value};")
    for name in gates:
        instance = graph.instances[name]
        pins = ", ".join(f".{pin}({escaped(net)})" for pin, net in sorted(instance["pins"].items()))
        lines.append(f"  {instance['master']} {escaped(name)} ({pins});")
    for (register, net), port in zip(roots, outputs):
        lines.append(f"  assign {escaped(port)} = {escaped(net)};")
    lines.append("endmodule")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(gates), set(inputs)


def roots_of(graph, registers, label):
    roots = []
    for name, _, _ in registers:
        instance = next((item for key, item in graph.instances.items()
                         if register_key(key) == name and graph.cells[item["master"]].kind == "flop"), None)
        if instance is None or instance["pins"].get("D") is None:
            fail(f"{label} has no register {name} with a D pin")
        roots.append((name, instance["pins"]["D"]))
    return roots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="patch record of the ECO stage (patch.rst)")
    parser.add_argument("--edits", required=True, help="edit list of the ECO stage")
    parser.add_argument("--netlist", required=True, help="final netlist of the ECO")
    parser.add_argument("--synthesis", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--named", required=True, help="copy of the netlist with the spare flops renamed")
    parser.add_argument("--folder", required=True, help="folder for the two cone netlists")
    arguments = parser.parse_args()

    registers = patched_registers(arguments.record, arguments.edits)
    cells = read_liberty(arguments.liberty)
    os.makedirs(arguments.folder, exist_ok=True)
    scratch = os.path.join(arguments.folder, "scratch.v")
    synthesis = read_flat(open(arguments.synthesis).read(), cells, scratch)

    named = rename_holders(open(arguments.netlist).read(), registers, synthesis)
    with open(arguments.named, "w") as handle:
        handle.write(named)
    for name, new, spare in registers:
        if new:
            print(f"eco cones: {spare} holds {name}")
    layout = read_flat(named, cells, scratch)

    counts = {}
    leaves = {}
    for label, netlist in (("synthesis", synthesis), ("layout", layout)):
        graph = Graph(netlist.instances, cells, netlist.inputs, netlist.outputs, {port: port for port in netlist.inputs})
        roots = roots_of(graph, registers, label)
        counts[label], leaves[label] = cone_module(graph, roots, os.path.join(arguments.folder, f"{label}.v"))
    print(f"eco cones: {len(registers)} registers, {counts['layout']} gates in the layout's cones and "
          f"{counts['synthesis']} in synthesis's, {len(leaves['layout'] | leaves['synthesis'])} inputs")
    for label, other in (("layout", "synthesis"), ("synthesis", "layout")):
        alone = sorted(leaves[label] - leaves[other])
        if alone:
            print(f"eco cones: inputs of the {label}'s cones alone: {' '.join(alone)}")


if __name__ == "__main__":
    main()
