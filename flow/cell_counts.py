#!/usr/bin/env python3
"""Counts the cells of a netlist by kind and threshold voltage, against the SLVT share of the specification."""

import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.28


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for names and sizes")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            sizes[match.group(1)] = (float(size.group(1)) * float(size.group(2)), " ".join(kind.group(1).split()))
    if not sizes:
        sys.exit("cell_counts: no MACRO in the LEF files")

    counts = collections.Counter()
    unknown = collections.Counter()
    with open(arguments.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if not match or match.group(1) == "module":
                continue
            if match.group(1) in sizes:
                counts[match.group(1)] += 1
            else:
                unknown[match.group(1)] += 1
    if unknown:
        sys.exit("cell_counts: instances of masters without a LEF view: "
                 + ", ".join(f"{name} ({count})" for name, count in unknown.most_common()))
    if not counts:
        sys.exit(f"cell_counts: no cell of the kit in {arguments.netlist}")

    cells = {name: count for name, count in counts.items() if sizes[name][1] == "CORE"}
    macros = {name: count for name, count in counts.items() if sizes[name][1] == "BLOCK"}
    total = sum(cells.values())
    flops = sum(count for name, count in cells.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
    slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
    area = sum(count * sizes[name][0] for name, count in cells.items())
    macro_area = sum(count * sizes[name][0] for name, count in macros.items())
    lines = [
        f"cells {total}",
        f"flops {flops}",
        f"clock_gates {gates}",
        f"slvt_cells {slvt}",
        f"slvt_share {slvt / total:.3f}",
        f"cell_area_um2 {area:.1f}",
        f"macros {sum(macros.values())}",
        f"macro_area_um2 {macro_area:.1f}",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("cell counts: " + ", ".join(lines))
    if slvt / total > SLVT_LIMIT:
        sys.exit(f"cell counts: SLVT cells are {100 * slvt / total:.1f}% of all, over the {100 * SLVT_LIMIT:.0f}% allowed")


if __name__ == "__main__":
    main()
