#!/usr/bin/env python3
"""Writes a copy of a netlist whose cell driving one output port is swapped between inverter and buffer."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the sizes that exist")
    args = parser.parse_args()

    masters = set()
    for path in args.lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

    text = open(args.netlist).read()
    driver = re.compile(r"\b(INV|BUF)x(\w+?)_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(" + re.escape(args.port) + r"\)\);)")
    found = list(driver.finditer(text))
    if len(found) != 1:
        sys.exit(f"invert_port_driver: {len(found)} inverters or buffers drive {args.port}, expected 1")
    match = found[0]
    kind = "BUF" if match.group(1) == "INV" else "INV"
    # Inverters and buffers come in different sizes (there is no BUFx1): take the smallest of the other kind
    # that is at least as strong.
    size = float(re.match(r"\d+(?:p\d+)?", match.group(2)).group(0).replace("p", "."))
    candidates = []
    for name in masters:
        found_size = re.fullmatch(kind + r"x(\d+(?:p\d+)?)(f?)_ASAP7_75t_" + match.group(3), name)
        if found_size:
            candidates.append((float(found_size.group(1).replace("p", ".")), name))
    stronger = sorted(c for c in candidates if c[0] >= size) or sorted(candidates, reverse=True)
    if not stronger:
        sys.exit(f"invert_port_driver: no {kind} cell of flavor {match.group(3)} in the LEF files")
    swapped = stronger[0][1] + match.group(4)
    with open(args.output, "w") as out:
        out.write(text[:match.start()] + swapped + text[match.end():])
    print(f"invert_port_driver: {match.group(0).split()[0]} driving {args.port} is now {swapped.split()[0]}")


if __name__ == "__main__":
    main()
