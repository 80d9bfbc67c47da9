#!/usr/bin/env python3
"""Lists the kit's combinational cells with five or more signal pins, for placement padding."""

import argparse
import gzip
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def signal_pins(lef_text):
    """Signal pin count of each macro of a cell LEF, with its class."""
    cells = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", lef_text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        count = 0
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            if use is None or use.group(1) in ("SIGNAL", "CLOCK"):
                count += 1
        cells[name] = (kind.group(1).split() if kind else [], count)
    return cells


def sequential_cells(liberty_text):
    """Cells that store state or gate a clock."""
    found = set()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", liberty_text):
        start = match.end()
        following = liberty_text.find("cell (", start)
        body = liberty_text[start:following if following > 0 else len(liberty_text)]
        if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
            found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that tell sequential cells")
    parser.add_argument("--min-pins", type=int, default=5)
    parser.add_argument("--output", required=True, help="Tcl file that sets padded_masters")
    arguments = parser.parse_args()

    sequential = set()
    for path in arguments.liberty:
        sequential |= sequential_cells(read_text(path))
    if not sequential:
        sys.exit("soc_rules: no sequential cell found in the Liberty files")

    padded = []
    for path in arguments.lef:
        cells = signal_pins(read_text(path))
        if not cells:
            sys.exit(f"soc_rules: no MACRO in {path}")
        for name, (kind, count) in sorted(cells.items()):
            if kind[:1] != ["CORE"] or len(kind) > 1:
                continue
            if name in sequential or count < arguments.min_pins:
                continue
            padded.append((name, count))
    if not padded:
        sys.exit("soc_rules: no combinational cell has enough signal pins, which the kit cannot give")

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(f"# Combinational cells with {arguments.min_pins} or more signal pins, from {' '.join(arguments.lef)}\n")
        handle.write("set padded_masters {\n")
        for name, count in padded:
            handle.write(f"    {name}\n")
        handle.write("}\n")
    print(f"soc_rules: {len(padded)} combinational cells with {arguments.min_pins} or more signal pins")


if __name__ == "__main__":
    main()
