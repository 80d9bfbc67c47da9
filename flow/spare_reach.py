#!/usr/bin/env python3
"""Holds a layout to the spare plan: every functional register near a usable spare cluster, and enough spare area."""

import argparse
import collections
import os
import re
import sys

from check_floorplan import read_lef, unescape

REACH_LIMIT = 20.0
AREA_SHARE = 0.01
BIN_WIDTH = 2.0
MIN_GATES = 8

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(\d{3})_([a-z0-9_]+)$")
FLOP_KINDS = ("flop", "ring_flop")
GATE_KINDS = ("inv_a", "inv_b", "nand2", "nor2", "aoi21", "oai21", "ao22", "xnor2", "buf", "delay")
TIE_KIND = "tie"
KINDS = FLOP_KINDS + GATE_KINDS + (TIE_KIND,)

# Registers are told by master name, because the kit's LEF marks flops, latches and clock gates alike, by a
# clock pin.
FLOP_MASTER = re.compile(r"(DFF|SDF)")
NOT_COUNTED_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")
NOT_COUNTED_CLASS = {"SPACER", "WELLTAP"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
ROTATED = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


def read_components(path):
    """Placed components of a DEF as (name, master, x, y, orientation) in DEF units, and the DEF's units. Unlike the
    reader of check_floorplan.py, it stops at the first component that it can't read and leaves the nets unread."""
    scale = None
    components = []
    expected = None
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            if line.startswith("UNITS DISTANCE MICRONS"):
                match = re.match(r"UNITS DISTANCE MICRONS\s+(\d+)\s*;", line)
                if not match:
                    raise Failure(f"line {number} of {path} can't be read: {line.strip()}")
                scale = int(match.group(1))
            elif line.startswith("COMPONENTS"):
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if not match:
                    raise Failure(f"line {number} of {path} can't be read: {line.strip()}")
                expected = int(match.group(1))
                break
        if expected is None:
            raise Failure(f"{path} has no COMPONENTS section")
        if scale is None:
            raise Failure(f"{path} gives no UNITS DISTANCE MICRONS ahead of its components")

        # Statements may run over several lines and end at a semicolon
        statement, first = [], None
        for line in handle:
            number += 1
            stripped = line.strip()
            if stripped.startswith("END COMPONENTS"):
                if statement:
                    raise Failure(f"line {first} of {path} can't be read: the statement has no semicolon")
                break
            if not stripped:
                continue
            if not statement:
                first = number
                if not stripped.startswith("- "):
                    raise Failure(f"line {number} of {path} can't be read: {stripped}")
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                words = text.split()
                match = PLACEMENT.search(text)
                if len(words) < 4 or not match:
                    raise Failure(f"line {first} of {path} can't be read as a placed component: {text}")
                components.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
        else:
            raise Failure(f"{path} ends inside its COMPONENTS section")
    if len(components) != expected:
        raise Failure(f"{path} announces {expected} components and holds {len(components)}")
    return scale, components


def unit_of(name):
    """The first level of the instance name, without its u_ prefix, as the unit pictures name it."""
    level = re.split(r"[./]", name, maxsplit=1)
    if len(level) == 1:
        return "top"
    return level[0].removeprefix("u_")


def histogram(distances):
    bins = collections.Counter(int(distance // BIN_WIDTH) for distance in distances)
    last = max(max(bins), int(REACH_LIMIT // BIN_WIDTH) - 1)
    widest = max(bins.values())
    lines = [f"{'um':>11s} {'registers':>9s} {'share':>6s} {'up to':>6s}"]
    total = 0
    for index in range(last + 1):
        count = bins.get(index, 0)
        total += count
        bar = "#" * round(40 * count / widest)
        lines.append(f"{index * BIN_WIDTH:5.0f}-{(index + 1) * BIN_WIDTH:<5.0f} {count:9d} "
                     f"{100 * count / len(distances):5.1f}% {100 * total / len(distances):5.1f}% {bar}")
    return lines


def check(arguments):
    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
    masters = read_lef(arguments.lef)
    if not masters:
        raise Failure("no MACRO in the LEF files")
    scale, components = read_components(arguments.def_file)

    missing = sorted({master for _, master, *_ in components} - set(masters))
    if missing:
        raise Failure(f"no LEF view of {len(missing)} master(s): {', '.join(missing[:8])}")

    def centre(master, x, y, orientation):
        width, height = masters[master]["width"], masters[master]["height"]
        if orientation in ROTATED:
            width, height = height, width
        return x / scale + width / 2, y / scale + height / 2

    def area(master):
        return masters[master]["width"] * masters[master]["height"]

    # Standard cells, functional registers and spares
    counted = collections.Counter()
    counted_area = 0.0
    left_out = collections.Counter()
    other_clocked = collections.Counter()
    registers = []
    spares = []
    unparsed = []
    for name, master, x, y, orientation in components:
        kind = masters[master]["class"]
        if kind[:1] == ["CORE"]:
            if NOT_COUNTED_MASTER.match(master) or set(kind[1:]) & NOT_COUNTED_CLASS:
                left_out[master] += 1
            else:
                counted[" ".join(kind)] += 1
                counted_area += area(master)
        plain = unescape(name)
        if plain.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(plain)
            if not match or match.group(2) not in KINDS:
                unparsed.append(plain)
                continue
            spares.append((match.group(1), match.group(2), master, *centre(master, x, y, orientation)))
        elif FLOP_MASTER.match(master):
            registers.append((plain, *centre(master, x, y, orientation)))
        elif any(pin["use"] == "CLOCK" for pin in masters[master]["pins"].values()):
            other_clocked[master] += 1
    if unparsed:
        raise Failure(f"{len(unparsed)} spare name(s) don't parse as spare_NNN_KIND with a known kind: "
                      f"{', '.join(unparsed[:8])}")
    if not registers:
        raise Failure("no functional register (DFF or SDF master outside the spares)")

    # Clusters
    clusters = collections.defaultdict(list)
    for index, kind, master, x, y in spares:
        clusters[index].append((kind, master, x, y))
    qualifying = {}
    lacking = []
    for index, cells in sorted(clusters.items()):
        flops = sum(1 for kind, *_ in cells if kind in FLOP_KINDS)
        gates = sum(1 for kind, *_ in cells if kind in GATE_KINDS)
        middle = (sum(x for *_, x, _ in cells) / len(cells), sum(y for *_, y in cells) / len(cells))
        if flops and gates >= MIN_GATES:
            qualifying[index] = middle
        else:
            reasons = ([] if flops else ["no flop"]) + ([] if gates >= MIN_GATES else [f"{gates} gates"])
            lacking.append(f"spare_{index} at ({middle[0]:.1f}, {middle[1]:.1f}): {', '.join(reasons)}")
    if not qualifying:
        raise Failure(f"no spare cluster holds a flop and {MIN_GATES} gates ({len(clusters)} clusters)")

    # Reach of every register
    reach = []
    for name, x, y in registers:
        distance, index = min((abs(x - cx) + abs(y - cy), index) for index, (cx, cy) in qualifying.items())
        reach.append((distance, name, index))

    lines = [f"Spare cells of {arguments.def_file}", ""]
    faults = []

    # Spare count and area
    spare_area = sum(area(master) for _, _, master, _, _ in spares)
    share = spare_area / counted_area if counted_area else 0.0
    lines.append("Spares by kind: instances, area in um2, masters")
    by_kind = collections.defaultdict(list)
    for _, kind, master, _, _ in spares:
        by_kind[kind].append(master)
    for kind in KINDS:
        if by_kind[kind]:
            lines.append(f"  {kind:10s} {len(by_kind[kind]):6d} {sum(area(master) for master in by_kind[kind]):9.2f}  "
                         f"{' '.join(sorted(set(by_kind[kind])))}")
    lines.append(f"  {'all':10s} {len(spares):6d} {spare_area:9.2f}")
    lines.append("")
    lines.append(f"Standard-cell area {counted_area:.2f} um2 in {sum(counted.values())} cells: CORE-class cells, "
                 "spares, tie and clock-tree cells included")
    lines.append("  counted by LEF class: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counted.items())))
    lines.append(f"  left out: {sum(left_out.values())} fill, tap and decap cells "
                 f"({', '.join(sorted(left_out))}), and macros")
    lines.append(f"Spare area {spare_area:.2f} um2, {100 * share:.2f}% of the standard-cell area "
                 f"(at least {100 * AREA_SHARE:.0f}%)")
    if share < AREA_SHARE:
        faults.append(f"the spare area is {100 * share:.2f}% of the standard-cell area, "
                      f"under {100 * AREA_SHARE:.0f}%")
    lines.append("")

    lines.append(f"Clusters {len(clusters)}, qualifying {len(qualifying)} "
                 f"(a flop or ring_flop and at least {MIN_GATES} gates, tie not counted)")
    for line in lacking:
        lines.append(f"  not qualifying: {line}")
    lines.append("")

    # Reach by unit
    lines.append(f"Functional registers {len(registers)} (DFF and SDF masters outside the spares)")
    if other_clocked:
        lines.append("  clocked cells that are not registers: "
                     + ", ".join(f"{master} {count}" for master, count in sorted(other_clocked.items())))
    lines.append("")
    lines.append("Reach by unit, Manhattan distance from the register's centre to the nearest qualifying cluster's "
                 f"centre in um, and the registers beyond {REACH_LIMIT:.0f} um")
    lines.append(f"  {'unit':16s} {'registers':>9s} {'mean':>6s} {'worst':>6s} {'beyond':>6s}  worst register (cluster)")
    by_unit = collections.defaultdict(list)
    for distance, name, index in reach:
        by_unit[unit_of(name)].append((distance, name, index))
    for unit, items in sorted(by_unit.items()):
        worst = max(items)
        beyond = sum(1 for item in items if item[0] > REACH_LIMIT)
        lines.append(f"  {unit:16s} {len(items):9d} {sum(item[0] for item in items) / len(items):6.2f} "
                     f"{worst[0]:6.2f} {beyond:6d}  {worst[1]} (spare_{worst[2]})")
    lines.append("")
    lines.append(f"Reach histogram, {BIN_WIDTH:.0f} um bins")
    lines.extend("  " + line for line in histogram([item[0] for item in reach]))
    lines.append("")

    worst = max(reach)
    mean = sum(item[0] for item in reach) / len(reach)
    lines.append(f"Reach worst {worst[0]:.2f} um ({worst[1]}, spare_{worst[2]}), mean {mean:.2f} um, "
                 f"limit {REACH_LIMIT:.0f} um")
    beyond = sorted((item for item in reach if item[0] > REACH_LIMIT), reverse=True)
    if beyond:
        faults.append(f"{len(beyond)} register(s) lie farther than {REACH_LIMIT:.0f} um from a qualifying cluster")
        for distance, name, index in beyond[:20]:
            lines.append(f"  beyond the reach: {name} {distance:.2f} um from spare_{index}")
        if len(beyond) > 20:
            lines.append(f"  and {len(beyond) - 20} more")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, standard-cell and macro LEF files")
    parser.add_argument("--output", required=True, help="report")
    arguments = parser.parse_args()

    try:
        lines, faults = check(arguments)
    except Failure as failure:
        lines, faults = [f"Spare cells of {arguments.def_file}", ""], [str(failure)]
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append(f"spare reach: {'FAIL' if faults else 'PASS'}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
