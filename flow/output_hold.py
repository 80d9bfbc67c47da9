#!/usr/bin/env python3
"""Hold at the output ports of one or more layouts, with their hold buffers and without them."""

import argparse
import json
import os
import re
import sys

PS = 1e12
CLOCK_GATE = re.compile(r"^ICG")
# The flow repairs hold to this slack, on top of the constraints' uncertainty
HOLD_MARGIN_PS = 10.0
INTERFACES = ("axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r", "ring_out", "scan_out")


def read_check(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"output_hold: cannot read {path}: {error}")
    if len(checks) != 1:
        sys.exit(f"output_hold: {path} holds {len(checks)} paths, not one")
    return checks[0]


def read_layout(folder):
    references = {}
    try:
        with open(os.path.join(folder, "references.tsv")) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if len(words) != 8:
                    sys.exit(f"output_hold: {folder}/references.tsv:{number}: unparsed line")
                clock, pin, count, mean, low, high, early, late = words
                references[clock] = {"pin": pin, "sinks": int(count), "mean": float(mean), "min": float(low),
                                     "max": float(high), "early": float(early), "late": float(late)}
        with open(os.path.join(folder, "ports.txt")) as handle:
            entries = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"output_hold: {error}")
    if not entries:
        sys.exit(f"output_hold: no output port in {folder}/ports.txt")
    ports = {}
    for entry in entries:
        if len(entry) != 3:
            sys.exit(f"output_hold: {folder}/ports.txt: unparsed line {' '.join(entry)}")
        port, stem, buffers = entry
        if stem == "none":
            ports[port] = None
            continue
        check = read_check(os.path.join(folder, stem + ".json"))
        bare = read_check(os.path.join(folder, stem.replace("port_", "bare_") + ".json"))
        clock = check.get("target_clock")
        if clock not in references:
            sys.exit(f"output_hold: {folder}/{stem}.json: no reference register of clock {clock}")
        found = analyse(check, references[clock])
        found["buffers"] = buffers.split()
        without = analyse(bare, references[clock])
        if without["start"] != found["start"] or any(name in without["cells"] for name in found["buffers"]):
            sys.exit(f"output_hold: {folder}: the path to {port} without its hold buffers is another path")
        found["bare_path"], found["bare_slack"] = without["path"], without["slack"]
        ports[port] = found
    return references, ports


def analyse(check, reference):
    source = check["source_path"]
    launch_clock = check.get("source_clock_path") or []
    if not source or not launch_clock:
        sys.exit(f"output_hold: the path to {check['endpoint']} starts at no register")
    first, last = source[0], source[-1]
    launch = launch_clock[-1]["arrival"]
    cells = []
    for point in source[1:-1]:
        if point["instance"] and (not cells or cells[-1] != point["instance"]):
            cells.append(point["instance"])
    clock_cells = []
    for point in launch_clock[:-1]:
        if point["instance"] and (not clock_cells or clock_cells[-1] != point["instance"]):
            clock_cells.append(point["instance"])
    return {
        "start": first["instance"],
        "launch": launch * PS,
        "reference": reference["late"],
        "crpr": check["crpr"] * PS,
        "clock_to_output": (first["arrival"] - launch) * PS,
        "path": (last["arrival"] - first["arrival"]) * PS,
        "cells": cells,
        "required": check["required_time"] * PS,
        "slack": check["slack"] * PS,
        "distance": (abs(first["x"] - last["x"]) + abs(first["y"] - last["y"])) * 1e6,
        "gated": any(CLOCK_GATE.match(point["cell"]) for point in launch_clock),
        "leaf": clock_cells[-1] if clock_cells else "-",
        "clock_cells": len(clock_cells),
    }


def table(title, header, rows, note=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, "=" * len(title)]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    if note:
        lines.append(note)
    return "\n".join(lines) + "\n\n"


def interface(port):
    name = re.sub(r"\[\d+\]$", "", port)
    for prefix in INTERFACES:
        if name.startswith(prefix):
            return prefix + "*"
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=2, action="append", required=True, metavar=("LABEL", "FOLDER"),
                        help="a layout's label and the folder that flow/output_hold.tcl wrote; the first is listed "
                             "port by port")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layouts = [(label, *read_layout(folder)) for label, folder in arguments.layout]
    text = ["Times in ps at one corner. launch: early clock arrival at the launching register. reference: late clock "
            "arrival at the register that the port budgets count from, which the minimum output delay of 0 refers "
            "to. crpr: the pessimism credited back on the clock path that both share. path: register output to port. "
            "bare: the same path and slack with the port's hold buffers taken out. distance: register to port pin, "
            "Manhattan, um. clock cells: buffers and gates from the clock port to the launching register.\n\n"]

    rows = []
    for label, references, _ in layouts:
        for clock, found in references.items():
            rows.append([label, clock, found["pin"], f"{found['early']:.1f}", f"{found['late']:.1f}", found["sinks"],
                         f"{found['mean']:.1f}", f"{found['min']:.1f}", f"{found['max']:.1f}",
                         f"{found['max'] - found['min']:.1f}"])
    text.append(table("Reference registers, and the registers' clock arrival midway between early and late",
                      ["layout", "clock", "reference register", "early", "late", "registers", "mean", "min", "max",
                       "spread"], rows))

    label, _, ports = layouts[0]
    buffered = sorted((port for port, found in ports.items() if found and found["buffers"]),
                      key=lambda port: ports[port]["bare_slack"])
    header = ["port", "launching register", "leaf", "clock cells", "launch", "reference", "crpr", "required", "clk-out",
              "path", "bare path", "distance", "buffers", "slack", "bare slack"]
    for other, _, _ in layouts[1:]:
        header += [f"{other} launch", f"{other} required", f"{other} path", f"{other} slack"]
    rows = []
    for port in buffered:
        found = ports[port]
        row = [port, found["start"], found["leaf"], found["clock_cells"], f"{found['launch']:.1f}",
               f"{found['reference']:.1f}", f"{found['crpr']:.1f}", f"{found['required']:.1f}",
               f"{found['clock_to_output']:.1f}", f"{found['path']:.1f}", f"{found['bare_path']:.1f}",
               f"{found['distance']:.0f}", len(found["buffers"]), f"{found['slack']:.1f}", f"{found['bare_slack']:.1f}"]
        for _, _, other in layouts[1:]:
            theirs = other.get(port)
            row += [f"{theirs['launch']:.1f}", f"{theirs['required']:.1f}", f"{theirs['path']:.1f}",
                    f"{theirs['slack']:.1f}"] if theirs else ["--"] * 4
        rows.append(row)
    text.append(table(f"{label}: output ports with hold buffers, by slack without them", header, rows,
                      f"{len(buffered)} ports, {sum(len(ports[port]['buffers']) for port in buffered)} buffers"))

    for label, _, ports in layouts:
        groups = {}
        for port, found in ports.items():
            groups.setdefault(interface(port), []).append(found)
        rows = []
        for group, found in sorted(groups.items()):
            timed = [item for item in found if item]
            if not timed:
                rows.append([group, len(found), 0] + ["--"] * 7)
                continue
            rows.append([group, len(found), len(timed), sum(1 for item in timed if item["buffers"]),
                         sum(len(item["buffers"]) for item in timed),
                         f"{min(item['bare_slack'] for item in timed):.1f}",
                         sum(1 for item in timed if item["bare_slack"] < HOLD_MARGIN_PS),
                         f"{min(item['slack'] for item in timed):.1f}",
                         f"{min(item['launch'] - item['reference'] for item in timed):+.1f}",
                         f"{min(item['distance'] for item in timed):.0f}"])
        text.append(table(f"{label}: output ports by interface",
                          ["ports", "count", "timed", "buffered", "buffers", "worst bare slack",
                           f"bare under {HOLD_MARGIN_PS:.0f}", "worst slack", "earliest launch - reference",
                           "nearest register"], rows))

    with open(arguments.output, "w") as handle:
        handle.write("".join(text))
    sys.stdout.write("".join(text))


if __name__ == "__main__":
    main()
