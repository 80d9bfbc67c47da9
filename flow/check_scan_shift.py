#!/usr/bin/env python3
"""Traces every scan chain of a netlist through its SI pins and shifts a pattern through all of them in the simulator."""

import argparse
import os
import re
import sys

from check_floorplan import read_lef
from simulation import run_bench, write_file_list

SCAN_PINS = {"SI", "SE"}


def net_name(text):
    return text.strip().replace("\\", "")


def read_netlist(path, masters):
    """Instances of the top module with their master and pin nets, and the top's ports."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        sys.exit(f"scan shift: {path} holds {len(modules)} modules, not one flat top")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports, instances = {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            if kind != "wire":
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                for bit in bits:
                    ports[bit] = kind
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if instance is None:
            sys.exit(f"scan shift: unparsed statement in {path}: {statement[:120]}")
        master, name, connections = instance.groups()
        if master not in masters:
            sys.exit(f"scan shift: no LEF view of {master} ({net_name(name)})")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections) if net.strip()}
        instances[net_name(name)] = (master, pins)
    return ports, instances


def trace_chains(ports, instances, masters, count):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if masters[master]["pins"].get(pin, {}).get("direction") == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_PINS <= set(masters[master]["pins"])}

    def followers(net):
        """Scan inputs and the scan output that a net reaches, each with the inverters passed on the way."""
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("PORT", current, inversions))
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if pin == "SI" and name in scan_flops:
                    found.append((name, pin, inversions))
                elif re.match(r"(BUF|HB|INV)", master) and "Y" in pins:
                    queue.append((pins["Y"], inversions + master.startswith("INV")))
        return found

    chains, faults, chained = [], [], set()
    for number in range(count):
        net = f"scan_in[{number}]"
        if ports.get(net) != "input":
            faults.append(f"no input port {net}")
            chains.append(None)
            continue
        flops, inversions, end = [], 0, None
        while True:
            reached = followers(net)
            inputs = [item for item in reached if item[0] != "PORT"]
            if len(inputs) > 1:
                faults.append(f"chain {number} forks after {len(flops)} flops into {[item[0] for item in inputs[:3]]}")
                break
            if inputs:
                name, _, passed = inputs[0]
                if name in chained:
                    faults.append(f"{name} is reached twice, by chain {number}")
                    break
                chained.add(name)
                flops.append(name)
                inversions += passed + 1
                net = instances[name][1].get("QN")
                if net is None:
                    faults.append(f"{name} of chain {number} has no QN net")
                    break
                continue
            outputs = [item for item in reached if item[0] == "PORT"]
            if outputs:
                end = outputs[0][1]
                inversions += outputs[0][2]
            break
        if end != f"scan_out[{number}]":
            faults.append(f"chain {number} of {len(flops)} flops ends at {end}, not scan_out[{number}]")
        chains.append((len(flops), inversions % 2) if flops and end else None)
    left_out = sorted(scan_flops - chained)
    if left_out:
        faults.append(f"{len(left_out)} of {len(scan_flops)} scan flops lie in no chain, such as {left_out[0]}")
    return chains, faults, len(scan_flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--pattern", type=int, default=256, help="bits compared at each scan output")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--folder", required=True, help="run folder for the bench's files")
    parser.add_argument("--simulator", required=True, help="simulator command that runs files.f of the run folder")
    arguments = parser.parse_args()

    for path in [arguments.netlist, *arguments.lef]:
        if not os.path.isfile(path):
            sys.exit(f"scan shift: missing file {path}")
    masters = read_lef(arguments.lef)
    ports, instances = read_netlist(arguments.netlist, masters)
    chains, faults, flop_count = trace_chains(ports, instances, masters, arguments.chains)
    for number, chain in enumerate(chains):
        if chain:
            print(f"scan shift: chain {number} holds {chain[0]} flops, {'inverting' if chain[1] else 'not inverting'}")
    if faults:
        for fault in faults:
            print(f"scan shift: FAIL {fault}")
        sys.exit(1)

    # Bench parameters
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {arguments.chains};\n")
        handle.write(f"localparam int PATTERN = {arguments.pattern};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain[0]) for chain in chains) + "};\n")
        handle.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(chain[1]) for chain in chains) + "};\n")

    # Shift
    write_file_list(arguments.folder, [*arguments.models, arguments.netlist, arguments.bench], include=arguments.folder)
    seconds = run_bench(arguments.simulator, arguments.folder, "scan shift")
    print(f"scan shift: {len(chains)} chains, {flop_count} scan flops, shifted in {seconds:.0f} s")


if __name__ == "__main__":
    main()
