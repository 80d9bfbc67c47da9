#!/usr/bin/env python3
"""Holds a layout (DEF) to the SoC rules: free reserved M6 and M7 tracks, clock trunks on M6 and M7, and padding."""

import argparse
import math
import os
import re
import sys

from check_floorplan import Report, check_padding, read_def, read_lef, read_settings, unescape

TRUNK_SHARE = 0.95
CLOCK_PORTS = ("core_clk", "ring_clk")
TREE_CELL = re.compile(r"(BUF|HB|INV|ICG)")
PATH_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def read_layers(tech_lef):
    with open(tech_lef) as handle:
        text = handle.read()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
        if direction and width:
            layers[match.group(1)] = (direction.group(1), float(width.group(1)))
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.M | re.S):
        rects, layer = {}, None
        for item in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2)):
            if item.group(1):
                layer = item.group(1)
            else:
                rects.setdefault(layer, []).append(tuple(float(value) for value in item.group(2, 3, 4, 5)))
        vias[match.group(1)] = rects
    return layers, vias


def read_def_vias(text, scale, vias):
    """Metal shapes of the DEF's own vias, in microns around the via's origin."""
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for item in re.finditer(r"-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        body, rects = item.group(2), {}
        if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)", body):
            sys.exit(f"soc rules: via {item.group(1)} has an origin, offset or pattern that this check does not read")
        for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            rects.setdefault(rect.group(1), []).append(tuple(int(value) / scale for value in rect.group(2, 3, 4, 5)))
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*?LAYERS\s+(\S+)\s+\S+\s+(\S+).*?CUTSPACING\s+(\d+)\s+(\d+)"
                         r".*?ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body, re.S)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
            rows, columns = map(int, re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body).groups()) if "ROWCOL" in body else (1, 1)
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
            for layer, (extra_x, extra_y) in ((bottom, (bottom_x, bottom_y)), (top, (top_x, top_y))):
                x, y = (half_x + int(extra_x)) / scale, (half_y + int(extra_y)) / scale
                rects.setdefault(layer, []).append((-x, -y, x, y))
        if not rects:
            sys.exit(f"soc rules: unparsed via {item.group(1)}")
        vias[item.group(1)] = rects


def read_rules(text, scale):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for item in re.finditer(r"-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        rules[item.group(1)] = {layer: int(width) / scale for layer, width in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", item.group(2))}
    return rules


def routed_shapes(statement, special, layers, vias, rules, scale):
    """Wire and via rectangles of one net statement, and the wire length on each layer."""
    tokens = re.findall(r"[()]|[^\s()]+", statement)
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    widths = rules.get(rule.group(1), {}) if rule else {}
    shapes, lengths = [], {}
    index, layer, width, point = 0, None, 0.0, None
    while index < len(tokens):
        token = tokens[index]
        if token in PATH_KEYWORDS and index + 1 < len(tokens):
            layer, point = tokens[index + 1], None
            index += 2
            if layer not in layers:
                sys.exit(f"soc rules: unknown layer {layer} in a routed net")
            if special:
                width = int(tokens[index]) / scale
                index += 1
            else:
                width = widths.get(layer, layers[layer][1])
            continue
        if layer is None:
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                sys.exit(f"soc rules: unparsed point {' '.join(values)}")
            x = point[0] if values[0] == "*" else int(values[0]) / scale
            y = point[1] if values[1] == "*" else int(values[1]) / scale
            if point is not None:
                extension = 0.0 if special else width / 2
                lx, ux = sorted((point[0], x))
                ly, uy = sorted((point[1], y))
                if ly == uy:
                    shapes.append((layer, lx - extension, ly - width / 2, ux + extension, uy + width / 2))
                else:
                    shapes.append((layer, lx - width / 2, ly - extension, ux + width / 2, uy + extension))
                lengths[layer] = lengths.get(layer, 0.0) + abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            index = end + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) / scale for value in tokens[index + 2:index + 6])
            shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        elif token in ("TAPER", "+") and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 1
        elif token == "+":
            layer = None
            index += 1
        elif token == "VIRTUAL":
            point = None
            index += 1
        elif token in vias:
            for via_layer, rects in vias[token].items():
                for x1, y1, x2, y2 in rects:
                    shapes.append((via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            index += 1
        elif token == "TAPER":
            index += 1
        else:
            sys.exit(f"soc rules: unparsed word {token} in a routed net")
    return shapes, lengths


def read_routes(text, section_name, layers, vias, rules, scale):
    section = re.search(rf"^{section_name}\s+\d+\s*;(.*?)^END {section_name}", text, re.M | re.S)
    if section is None:
        sys.exit(f"soc rules: no {section_name} section")
    routes = {}
    for item in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        routes[unescape(item.group(1))] = routed_shapes(item.group(2), section_name == "SPECIALNETS", layers, vias, rules, scale)
    return routes


def reserved_hits(shapes, layers, design, settings):
    """Shapes that overlap a reserved track's wire on its layer."""
    period = int(settings["reserved_track_period"])
    hits, checked = [], 0
    for name in settings["reserved_track_layers"].split():
        direction, width = layers[name]
        axis = "Y" if direction == "HORIZONTAL" else "X"
        if (name, axis) not in design["tracks"]:
            sys.exit(f"soc rules: no {axis} tracks on {name}")
        start, count, step = design["tracks"][(name, axis)]
        for net, layer, x1, y1, x2, y2 in shapes:
            if layer != name:
                continue
            checked += 1
            low, high = (y1, y2) if axis == "Y" else (x1, x2)
            first = max(0, math.ceil((low - width / 2 - start) / step))
            last = min(count - 1, math.floor((high + width / 2 - start) / step))
            for track in range(first, last + 1):
                centre = start + track * step
                if track % period == 0 and low < centre + width / 2 - 1e-6 and high > centre - width / 2 + 1e-6:
                    hits.append(f"{net} on {name} at ({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f}) covers reserved track {track}")
    return hits, checked


def clock_nets(design, masters):
    """Clock nets reached from the clock ports through the tree's cells, split into those above the leaves and leaves."""
    loads, outputs = {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            direction = masters[design["components"][inst]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                outputs.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append(inst)
    above, leaves = set(), set()
    queue = [pin["net"] for name, pin in design["pins"].items() if name in CLOCK_PORTS]
    while queue:
        net = queue.pop()
        if net in above or net in leaves:
            continue
        insts = loads.get(net, [])
        tree = [inst for inst in insts if TREE_CELL.match(design["components"][inst]["master"])]
        (above if len(tree) == len(insts) else leaves).add(net)
        for inst in tree:
            queue += outputs.get(inst, [])
    return above, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--padded", required=True, help="Tcl list of the padded cells, counted from the kit's LEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    arguments = parser.parse_args()

    for path in [arguments.layout, arguments.settings, arguments.padded, arguments.tech_lef, *arguments.lef]:
        if not os.path.isfile(path):
            sys.exit(f"soc rules: missing file {path}")
    settings = read_settings(arguments.settings)
    masters = read_lef(arguments.lef)
    layers, vias = read_layers(arguments.tech_lef)
    design = read_def(arguments.layout)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"soc rules: no LEF view of {', '.join(unknown[:5])}")
    with open(arguments.layout) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    read_def_vias(text, scale, vias)
    rules = read_rules(text, scale)
    signal = read_routes(text, "NETS", layers, vias, rules, scale)
    supply = read_routes(text, "SPECIALNETS", layers, vias, rules, scale)
    report = Report()

    # Reserved tracks
    shapes = [(net, *shape) for routes in (signal, supply) for net, (items, _) in routes.items() for shape in items]
    hits, checked = reserved_hits(shapes, layers, design, settings)
    routed = [net for net, (items, _) in signal.items() if items]
    if not routed:
        hits.append(f"no signal net is routed yet ({checked} supply shapes on {settings['reserved_track_layers']} checked)")
    report.check("reserved tracks", hits, f"{checked} shapes of {len(routed)} routed nets and the supplies clear of them")

    # Clock trunks
    above, leaves = clock_nets(design, masters)
    lengths = {}
    for net in above:
        for layer, length in signal.get(net, ([], {}))[1].items():
            lengths[layer] = lengths.get(layer, 0.0) + length
    total = sum(lengths.values())
    trunk = sum(lengths.get(layer, 0.0) for layer in settings["clock_trunk_layers"].split())
    faults = []
    if not above:
        faults.append(f"no clock net above the leaves: the clock ports reach {len(leaves)} leaf nets with no tree between")
    elif total == 0:
        faults.append(f"{len(above)} clock nets above the leaves, none routed yet")
    elif trunk / total < TRUNK_SHARE:
        faults.append(f"{100 * trunk / total:.1f}% of {total:.0f} um on {settings['clock_trunk_layers']}, under {100 * TRUNK_SHARE:.0f}%")
    share = f"{100 * trunk / total:.1f}%" if total else "none"
    by_layer = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(lengths.items()))
    report.check("clock trunks", faults, f"{share} of {total:.0f} um above the leaves on {settings['clock_trunk_layers']} ({by_layer})")

    # Padding
    check_padding(report, design, masters, settings, arguments.padded)
    print(f"soc rules: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
