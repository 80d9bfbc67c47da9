#!/usr/bin/env python3
"""Slack summary, histogram and failing register groups from a sign-off run's endpoint slacks (timing/MODE/CORNER/sta.tsv)."""

import argparse
import os
import re
import sys

NS_TO_PS = 1000.0
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
BIN_PS = 20
# Register names lose their bit index and the suffix that synthesis appends, so that one RTL register is one group
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
INDEX = re.compile(r"(\[\d+\])+$")
UNIT_PART = re.compile(r"^u_\w+$")


def read_slacks(path):
    if not os.path.isfile(path):
        sys.exit(f"timing_baseline: {path} is missing")
    slacks = {"setup": {}, "hold": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"timing_baseline: {path}: cannot read {line.strip()}")
            check, value, endpoint, startpoint = fields[2], float(fields[4]) * NS_TO_PS, fields[5], fields[6]
            if check not in slacks:
                continue
            known = slacks[check].get(endpoint)
            if known is None or value < known[0]:
                slacks[check][endpoint] = (value, startpoint)
    if not slacks["setup"] or not slacks["hold"]:
        sys.exit(f"timing_baseline: {path} holds no setup or no hold slack")
    return slacks


def unit_of(pin):
    parts = pin.split("/")[0].split(".")
    unit = []
    for part in parts[:-1]:
        if not UNIT_PART.match(part):
            break
        unit.append(part)
    return ".".join(unit) if unit else ("port" if "/" not in pin else "top")


def group_of(pin):
    instance = pin.split("/")[0] if "/" in pin else pin
    return INDEX.sub("", SUFFIX.sub("", instance))


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with its timing check")
    parser.add_argument("--output", required=True, help="report")
    parser.add_argument("--endpoints", required=True, help="worst endpoint of each failing group, func mode at SS")
    arguments = parser.parse_args()

    runs = {(mode, corner): read_slacks(os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv"))
            for mode in MODES for corner in CORNERS
            if mode == "func" or os.path.isdir(os.path.join(arguments.signoff, "timing", mode, corner))}
    text = [f"Endpoint slacks of {arguments.signoff}, written by flow/timing_baseline.py. Times in ps.\n"]

    rows = []
    for (mode, corner), slacks in runs.items():
        setup = [value for value, _ in slacks["setup"].values()]
        hold = [value for value, _ in slacks["hold"].values()]
        rows.append((mode, corner, f"{min(setup):.1f}", sum(value < 0 for value in setup),
                     f"{sum(value for value in setup if value < 0):.0f}", f"{min(hold):.1f}", sum(value < 0 for value in hold)))
    text.append("Slack by mode and corner\n")
    text.append(table(("Mode", "Corner", "Setup WNS", "Setup failing", "Setup TNS", "Hold WNS", "Hold failing"), rows))

    setup = runs[("func", "SS")]["setup"]
    values = sorted(value for value, _ in setup.values())
    low = int(values[0] // BIN_PS) * BIN_PS
    bins = []
    edge = low
    while edge < 100:
        count = sum(edge <= value < edge + BIN_PS for value in values)
        bins.append((f"{edge} to {edge + BIN_PS}", count, "#" * min(60, (count + 9) // 10)))
        edge += BIN_PS
    bins.append(("100 and above", sum(value >= 100 for value in values), ""))
    text.append("\nFunc setup slack at SS, endpoints by bin (one mark for up to ten)\n")
    text.append(table(("Slack", "Endpoints", ""), bins))

    failing = {pin: found for pin, found in setup.items() if found[0] < 0}
    units = {}
    groups = {}
    for pin, (value, start) in failing.items():
        unit = unit_of(pin)
        units.setdefault(unit, []).append(value)
        key = group_of(pin)
        if key not in groups or value < groups[key][1]:
            groups[key] = (unit, value, pin, start, groups.get(key, (0, 0, 0, 0, 0))[4] + 1)
        else:
            groups[key] = groups[key][:4] + (groups[key][4] + 1,)
    text.append("\nFailing func setup endpoints at SS by unit\n")
    text.append(table(("Unit", "Endpoints", "Worst"),
                      [(unit, len(found), f"{min(found):.1f}") for unit, found in sorted(units.items(), key=lambda item: min(item[1]))]))
    text.append("\nFailing func setup endpoints at SS by register group, with each group's worst startpoint\n")
    ordered = sorted(groups.items(), key=lambda item: item[1][1])
    text.append(table(("Group", "Unit", "Endpoints", "Worst", "Worst startpoint"),
                      [(key, unit, count, f"{value:.1f}", group_of(start)) for key, (unit, value, pin, start, count) in ordered]))

    with open(arguments.endpoints, "w") as handle:
        for key, (unit, value, pin, start, count) in ordered:
            handle.write(f"{pin}\n")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"timing baseline: {len(failing)} failing func setup endpoints at SS in {len(groups)} groups, worst {values[0]:.1f} ps")


if __name__ == "__main__":
    main()
