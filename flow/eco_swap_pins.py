#!/usr/bin/env python3
"""Writes a copy of an ECO's netlist in which one patched spare gate has two input connections swapped."""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_liberty  # noqa: E402


def changes_function(cell, pins, first, second):
    """True when swapping the nets of two pins changes the gate's output for some values of its nets."""
    nets = sorted(set(pins.values()))
    output = next(iter(cell.evaluate.values()))
    for values in itertools.product((0, -1), repeat=len(nets)):
        value_of = dict(zip(nets, values))
        before = {pin: value_of[net] for pin, net in pins.items()}
        after = dict(before)
        after[first], after[second] = before[second], before[first]
        if (output(before) ^ output(after)) & 1:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True, help="edit list of the ECO stage, whose spares are tried in order")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    spares = []
    for line in open(arguments.edits):
        words = line.split()
        if len(words) == 4 and words[0] == "connect" and words[1].startswith("spare_") and words[1] not in spares:
            spares.append(words[1])
    cells = read_liberty(arguments.liberty)
    text = open(arguments.netlist).read()

    for spare in spares:
        match = re.search(r"^(\s*)(\S+)\s+" + re.escape(spare) + r"\s*\((.*?)\);", text, re.M | re.S)
        if match is None:
            sys.exit(f"eco swap: no instance {spare} in {arguments.netlist}")
        cell = cells.get(match.group(2))
        if cell is None or cell.kind != "logic" or len(cell.evaluate) != 1:
            continue
        # Nets keep their text, since an escaped name ends at the space after it
        connections = {pin: net for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)) if pin in cell.inputs}
        pins = {pin: net.strip() for pin, net in connections.items()}
        for first, second in itertools.combinations(cell.inputs, 2):
            if pins[first] == pins[second] or not changes_function(cell, pins, first, second):
                continue
            swapped = dict(connections)
            swapped[first], swapped[second] = connections[second], connections[first]
            body = re.sub(r"\.(\w+)\(([^()]*)\)",
                          lambda item: f".{item.group(1)}({swapped.get(item.group(1), item.group(2))})", match.group(3))
            with open(arguments.output, "w") as handle:
                handle.write(text[:match.start(3)] + body + text[match.end(3):])
            print(f"eco swap: {spare} ({match.group(2)}) pins {first} and {second} swapped, "
                  f"now on {swapped[first].strip()} and {swapped[second].strip()}")
            return
    sys.exit("eco swap: no patched spare gate has two inputs whose swap changes its function")


if __name__ == "__main__":
    main()
