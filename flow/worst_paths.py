#!/usr/bin/env python3
"""Tables of the worst paths from the JSON path reports of flow/worst_paths.tcl."""

import argparse
import glob
import json
import os
import re
import sys

PS = 1e12
UNIT_PART = re.compile(r"^u_\w+$")
WRAPPER_LEAVES = {"u_macro", "u_cell"}
# The kit's hold delay cells, which hold repair puts on short paths
DELAY_CELL = re.compile(r"^HB\dxp67_")
MACRO_PREFIX = "fakeram"

# A setup path counts as limited by a macro when the macro's clock-to-output is at least this share of its delay,
# by hold delay cells when they take at least their share, and by wire when its wires cost at least this share
# (delay on extracted wires against ideal ones)
MACRO_SHARE = 0.33
WIRE_SHARE = 0.25
DELAY_CELL_SHARE = 0.10
# A hold path counts as limited by skew when the capture clock comes this much later than the launch
HOLD_SKEW_PS = 10.0
# Cells that a path's kind is read from: clock gates on its clock paths, adder cells, and and-or cells that
# synthesis builds multiplexers from
CLOCK_GATE = re.compile(r"^ICG")
ARITHMETIC_CELL = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
SELECT_CELL = re.compile(r"^(AO|OA|AOI|OAI)\d{3}")


def unit_of(instance, pin):
    if not instance:
        return "port " + pin
    parts = instance.split(".")
    unit = []
    for part in parts[:-1]:
        if not UNIT_PART.match(part) or part in WRAPPER_LEAVES:
            break
        unit.append(part)
    return ".".join(unit) if unit else "top"


def short_name(instance, pin):
    return instance if instance else pin


def data_delay(check):
    source = check["source_path"]
    first = source[0]
    launch_clock = check.get("source_clock_path") or []
    launch_time = launch_clock[-1]["arrival"] if launch_clock and first["instance"] else first["arrival"]
    return source[-1]["arrival"] - launch_time


def clock_cells(clock):
    """Buffers and clock gates on a clock path, from the clock port to the register."""
    cells = []
    for point in clock[:-1]:
        if point["instance"] and (not cells or cells[-1] != point["instance"]):
            cells.append(point["instance"])
    return cells


def analyse(check, ideal):
    source = check["source_path"]
    if not source:
        sys.exit(f"worst_paths: path to {check['endpoint']} has no data path")
    first, last = source[0], source[-1]
    launch_clock = check.get("source_clock_path") or []
    capture_clock = check.get("target_clock_path") or []
    launch_time = launch_clock[-1]["arrival"] if launch_clock and first["instance"] else first["arrival"]
    clock_to_output = first["arrival"] - launch_time if first["instance"] else 0.0
    data = last["arrival"] - launch_time

    net = 0.0
    delay_cells = 0.0
    cells = []
    for previous, point in zip(source, source[1:]):
        if point["instance"] == previous["instance"] and DELAY_CELL.match(point["cell"]):
            delay_cells += point["arrival"] - previous["arrival"]
        if point["instance"] != previous["instance"]:
            net += point["arrival"] - previous["arrival"]
            if point is not last:
                cells.append(point["instance"])
    wire = data - data_delay(ideal)
    span = sum(abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])
               for previous, point in zip(source, source[1:]))
    skew = None
    if launch_clock and capture_clock:
        skew = capture_clock[-1]["arrival"] - launch_clock[-1]["arrival"]
    elif capture_clock:
        skew = capture_clock[-1]["arrival"] - first["arrival"]

    launch_latency = launch_clock[-1]["arrival"] - launch_clock[0]["arrival"] if launch_clock else None
    capture_latency = capture_clock[-1]["arrival"] - capture_clock[0]["arrival"] if capture_clock else None
    gates = "".join(side for side, clock in (("L", launch_clock), ("C", capture_clock))
                    if any(CLOCK_GATE.match(point["cell"]) for point in clock))
    launch_cells, capture_cells = clock_cells(launch_clock), clock_cells(capture_clock)
    shared = 0
    for launch_cell, capture_cell in zip(launch_cells, capture_cells):
        if launch_cell != capture_cell:
            break
        shared += 1
    kinds = [point["cell"] for previous, point in zip(source, source[1:])
             if point["instance"] != previous["instance"] and point is not last]
    arithmetic = sum(bool(ARITHMETIC_CELL.match(cell)) for cell in kinds)
    selection = sum(bool(SELECT_CELL.match(cell)) for cell in kinds)

    macro = first["cell"].startswith(MACRO_PREFIX)
    if check["path_type"] == "max":
        if macro and clock_to_output >= MACRO_SHARE * data:
            limit = "macro clock-to-output"
        elif delay_cells >= DELAY_CELL_SHARE * data:
            limit = f"hold delay cells ({delay_cells * PS:.0f} ps)"
        elif data > 0 and wire >= WIRE_SHARE * data:
            limit = "wire"
        else:
            limit = f"logic depth ({len(cells)} cells)"
    else:
        if skew is not None and skew * PS >= HOLD_SKEW_PS:
            limit = "short path against clock skew"
        else:
            limit = f"short path ({len(cells)} cells)"

    return {
        "slack": check["slack"] * PS,
        "group": check["path_group"],
        "start": short_name(first["instance"], first["pin"]),
        "end": short_name(last["instance"], last["pin"]),
        "start_unit": unit_of(first["instance"], first["pin"]),
        "end_unit": unit_of(last["instance"], last["pin"]),
        "launch_cell": first["cell"],
        "cells": len(cells),
        "data": data * PS,
        "clock_to_output": clock_to_output * PS,
        "net": net * PS,
        "delay_cells": delay_cells * PS,
        "span": span * 1e6,
        "wire": wire * PS,
        "wire_share": wire / data if data > 0 else 0.0,
        "skew": skew * PS if skew is not None else None,
        "limit": limit,
        "launch_latency": launch_latency * PS if launch_latency is not None else None,
        "capture_latency": capture_latency * PS if capture_latency is not None else None,
        "gates": gates or "-",
        "clock_cells": f"{len(launch_cells)}/{len(capture_cells)}/{shared}" if launch_clock and capture_clock else "--",
        "arithmetic": arithmetic,
        "selection": selection,
        "port": not first["instance"] or not last["instance"],
        "macro": macro or last["cell"].startswith(MACRO_PREFIX),
    }


def read_checks(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"worst_paths: cannot read {path}: {error}")
    if not checks:
        sys.exit(f"worst_paths: {path} holds no path")
    return sorted(checks, key=lambda check: check["slack"])


def ideal_paths(folder):
    found = {}
    for path in glob.glob(os.path.join(folder, "ideal_*.json")):
        for check in read_checks(path):
            found[(check["startpoint"], check["endpoint"])] = check
    return found


def slack_table(title, folder):
    lines = [title + ", worst slack by macro and unit", "=" * (len(title) + 32)]
    try:
        with open(os.path.join(folder, "slacks.txt")) as handle:
            entries = [line.split() for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"worst_paths: {error}")
    macros = {}
    for kind, name, slack in entries:
        if kind in ("from", "to"):
            macros.setdefault(name, {})[kind] = float(slack)
        else:
            lines.append(f"into {name:40s} {float(slack):8.1f}")
    for name, slacks in macros.items():
        lines.append(f"macro {name:39s} out {slacks.get('from', float('nan')):8.1f}  in {slacks.get('to', float('nan')):8.1f}")
    return "\n".join(lines) + "\n"


def session(title, folder, count):
    ideal = ideal_paths(folder)
    text = []
    for name, label, limit in (("paths", title, count), ("from_macros", title + ", worst path out of a macro", 1),
                               ("to_macros", title + ", worst path into a macro", 1)):
        rows = []
        for check in read_checks(os.path.join(folder, name + ".json"))[:limit]:
            key = (check["startpoint"], check["endpoint"])
            if key not in ideal:
                sys.exit(f"worst_paths: no path on ideal wires from {key[0]} to {key[1]} in {folder}")
            rows.append(analyse(check, ideal[key]))
        text.append(table(label, rows))
    text.append(slack_table(title, folder))
    return text


def group_table(title, folder):
    ideal = ideal_paths(folder)
    paths = sorted(glob.glob(os.path.join(folder, "group_*.json")),
                   key=lambda path: int(re.search(r"group_(\d+)", path).group(1)))
    if not paths:
        sys.exit(f"worst_paths: no group path in {folder}")
    header = ("#", "slack", "endpoint", "startpoint", "cells", "adders", "and-or", "data", "wire%", "launch",
              "capture", "gated", "port", "macro", "limit")
    body = []
    for rank, path in enumerate(paths, 1):
        check = read_checks(path)[0]
        key = (check["startpoint"], check["endpoint"])
        if key not in ideal:
            sys.exit(f"worst_paths: no path on ideal wires from {key[0]} to {key[1]} in {folder}")
        row = analyse(check, ideal[key])
        latency = lambda value: "--" if value is None else f"{value:.1f}"
        body.append((str(rank), f"{row['slack']:.1f}", row["end"], row["start"], str(row["cells"]), str(row["arithmetic"]),
                     str(row["selection"]), f"{row['data']:.1f}", f"{100 * row['wire_share']:.0f}",
                     latency(row["launch_latency"]), latency(row["capture_latency"]), row["gates"],
                     "yes" if row["port"] else "-", "yes" if row["macro"] else "-", row["limit"]))
    lines = [title + ", worst path of each named group", "=" * (len(title) + 34),
             "adders: full and half adder, majority and XOR cells on the path. and-or: three-input and wider and-or cells. "
             "launch, capture: clock latency at the launching and capturing register. gated: a clock gate on the launch (L) "
             "or capture (C) clock path."]
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    for cells in [header] + body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    return "\n".join(lines) + "\n"


def read_pairs(path):
    """Start, end and two slacks (ps, or None where no path exists) a line."""
    found = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                try:
                    start, end, first, second = line.split()
                    values = [None if value == "--" else float(value) for value in (first, second)]
                except ValueError:
                    sys.exit(f"worst_paths: {path}:{number}: unparsed line")
                found[(start.strip("{}"), end.strip("{}"))] = values
    except OSError as error:
        sys.exit(f"worst_paths: {error}")
    if not found:
        sys.exit(f"worst_paths: {path} holds no path")
    return found


def skew_table(setup_path, hold_path):
    setup = read_pairs(setup_path)
    hold = read_pairs(hold_path)
    lines = ["Room for useful skew on the worst setup paths", "=" * 45,
             "Later capture: the worst setup slack at SS out of the capturing register and the worst hold slack at FF "
             "into it. Earlier launch: the worst setup slack at SS into the launching register and the worst hold "
             "slack at FF out of it. A clock moved by d takes d from both."]
    header = ("#", "startpoint", "endpoint", "capture: setup out", "hold in", "launch: setup in", "hold out")
    body = []
    value = lambda number: "--" if number is None else f"{number:.1f}"
    for rank, (key, (out_of_capture, into_launch)) in enumerate(setup.items(), 1):
        if key not in hold:
            sys.exit(f"worst_paths: {hold_path} has no hold slack for {key[0]} to {key[1]}")
        into_capture, out_of_launch = hold[key]
        body.append((str(rank), key[0], key[1], value(out_of_capture), value(into_capture), value(into_launch),
                     value(out_of_launch)))
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    for cells in [header] + body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    return "\n".join(lines) + "\n"


def table(title, rows):
    lines = [title, "=" * len(title)]
    header = ("#", "slack", "group", "startpoint", "endpoint", "start unit", "end unit", "cells", "data",
              "clk-out", "hold cells", "net", "wire", "wire%", "span", "launch", "capture", "skew", "clock cells",
              "gated", "limit")
    body = []
    for rank, row in enumerate(rows, 1):
        latency = lambda value: "--" if value is None else f"{value:.1f}"
        body.append((str(rank), f"{row['slack']:.1f}", row["group"], row["start"], row["end"], row["start_unit"],
                     row["end_unit"], str(row["cells"]), f"{row['data']:.1f}", f"{row['clock_to_output']:.1f}",
                     f"{row['delay_cells']:.1f}", f"{row['net']:.1f}", f"{row['wire']:.1f}",
                     f"{100 * row['wire_share']:.0f}", f"{row['span']:.0f}", latency(row["launch_latency"]),
                     latency(row["capture_latency"]), latency(row["skew"]), row["clock_cells"], row["gates"],
                     row["limit"]))
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    for cells in [header] + body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", nargs=3, action="append", metavar=("TITLE", "FOLDER", "COUNT"), required=True,
                        help="a session's title, its folder and how many of its worst paths to show")
    parser.add_argument("--groups", nargs=2, action="append", default=[], metavar=("TITLE", "FOLDER"),
                        help="a session whose group_*.json paths to tabulate")
    parser.add_argument("--skew", nargs=2, metavar=("SETUP", "HOLD"),
                        help="the setup and hold slack around the worst setup paths' registers, from the func sessions")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = ["Times in ps. data: launch clock pin (or input port) to endpoint. clk-out: clock-to-output of the "
            "launching register or macro. hold cells: delay of the hold delay cells on the path. net: delay on the nets alone. wire: what the extracted wires add to the "
            "data delay over ideal wires, loads included. span: Manhattan length of the path from pin to pin, in um. "
            "launch, capture: clock latency at the launching and capturing register, from the clock port. skew: capture minus "
            "launch clock arrival. clock cells: buffers and clock gates on the launch and the capture clock path, and how "
            "many of them the two share from the root. gated: a clock gate on the launch (L) or capture (C) clock path.\n"]
    for title, folder, count in arguments.session:
        text.extend(session(title, folder, int(count)))
    for title, folder in arguments.groups:
        text.append(group_table(title, folder))
    if arguments.skew:
        text.append(skew_table(*arguments.skew))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    sys.stdout.write("\n".join(text))


if __name__ == "__main__":
    main()
