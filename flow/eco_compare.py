#!/usr/bin/env python3
"""Cells, connections and wires of an ECO's final DEF against its base's."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_settings

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)")


class Unread(Exception):
    pass


def read_via_layers(tech_lef):
    """Layers of each via of the technology LEF, metal and cut."""
    vias = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                vias[name].append(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def statements(lines, end):
    """Statements of a DEF section up to its END line, with the number of each one's first line."""
    text, start = "", None
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + end):
            if text:
                raise Unread(f"line {start}: statement not closed before END {end}")
            return number
        if not stripped:
            continue
        if start is None:
            start = number
        text += " " + stripped
        if stripped.endswith(";"):
            yield start, text.strip()
            text, start = "", None
    raise Unread(f"no END {end}")


def read_routing(element, vias, units):
    """One routing element (between ROUTED or NEW and the next): its shape key, its layers and its length."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words.pop(0)
    while words and words[0] != "(":
        word = words.pop(0)
        if word == "+" and words[:1] == ["SHAPE"]:
            words.pop(0)
            words.pop(0)
        elif word in ("TAPER",) or re.fullmatch(r"-?\d+", word):
            continue
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            words.pop(0)
        else:
            raise Unread(f"unknown word {word} in {element}")
    points = []
    while words[:1] == ["("]:
        close = words.index(")")
        values = words[1:close]
        if len(values) not in (2, 3):
            raise Unread(f"point of {len(values)} values in {element}")
        x, y = values[0], values[1]
        if points:
            x = points[-1][0] if x == "*" else x
            y = points[-1][1] if y == "*" else y
        elif "*" in (x, y):
            raise Unread(f"first point with * in {element}")
        points.append((int(x), int(y)) + tuple(int(value) for value in values[2:]))
        words = words[close + 1:]
    if not points:
        raise Unread(f"no point in {element}")
    layers = {layer}
    length = 0.0
    tail = " ".join(words)
    if not words:
        for first, second in zip(points, points[1:]):
            length += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / units
    elif words[0] == "RECT" and len(words) == 7 and words[1] == "(" and words[6] == ")":
        pass
    elif len(words) in (1, 2) and words[0] in vias and len(points) == 1:
        layers = set(vias[words[0]])
    else:
        raise Unread(f"unknown end {tail} in {element}")
    return (layer, tuple(points), tail), layers, length


def read_net(text, vias, units, special):
    """Name, pins, use and routing elements of one net statement."""
    words = text.rstrip(";").split()
    if words[0] != "-":
        raise Unread("net statement without -")
    name = words[1]
    body = " ".join(words[2:])
    head, _, options = body.partition("+")
    pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
        raise Unread(f"unknown pins of {name}: {head}")
    net = {"pins": pins, "use": "", "shapes": Counter(), "layers": set(), "length": Counter()}
    parts = re.split(r"\+ (ROUTED|FIXED|COVER|USE|NONDEFAULTRULE|SOURCE|WEIGHT)\b", "+" + options) if options else [""]
    if parts[0].strip() not in ("", "+"):
        raise Unread(f"unknown option of {name}: {parts[0]}")
    for keyword, value in zip(parts[1::2], parts[2::2]):
        if keyword == "USE":
            net["use"] = value.split()[0]
        elif keyword in ("NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            if len(value.split()) != 1:
                raise Unread(f"unknown value of {keyword} in {name}: {value}")
        else:
            for element in re.split(r"\bNEW\b", value):
                key, layers, length = read_routing(element.strip(), vias, units)
                net["shapes"][(keyword,) + key] += 1
                net["layers"] |= layers
                net["length"][key[0]] += length
    return name, net


def read_def(path, vias):
    components, nets, special = {}, {}, {}
    units = None
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif words[:1] == ["VIAS"]:
                for _, text in statements(lines, "VIAS"):
                    via = text.split()
                    vias[via[1]] = [word for word in via if re.fullmatch(r"[MV]\d|Pad", word)]
            elif words[:1] == ["COMPONENTS"]:
                for start, text in statements(lines, "COMPONENTS"):
                    component = text.rstrip(";").split()
                    if component[0] != "-" or len(component) < 3:
                        raise Unread(f"{path} line {start}: {text[:80]}")
                    place = " ".join(component[component.index("+") + 1:]) if "+" in component else ""
                    components[component[1]] = (component[2], place)
            elif words[:1] in (["NETS"], ["SPECIALNETS"]):
                target = nets if words[0] == "NETS" else special
                for start, text in statements(lines, words[0]):
                    try:
                        name, net = read_net(text, vias, units, target is special)
                    except (Unread, ValueError, IndexError) as error:
                        raise Unread(f"{path} line {start}: {error}")
                    target[name] = net
    if units is None or not nets:
        raise Unread(f"{path}: no units or no nets")
    return components, nets, special


def layer_list(layers):
    return " ".join(sorted(layers, key=lambda name: (name[0] == "V", int(name[1:]) if name[1:].isdigit() else 99))) or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--edits", required=True, help="edit list, whose reroute lines name the touched nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True, help="flow settings, with eco_held_layers")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    held_layers = read_settings(arguments.settings).get("eco_held_layers", "").split()
    if not held_layers:
        sys.exit("eco compare: FAILED: no eco_held_layers in the settings")
    touched = set()
    with open(arguments.edits) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and words[0] == "reroute" and len(words) == 2:
                touched.add(words[1])
            elif words and words[0] not in ("net", "connect"):
                sys.exit(f"eco compare: FAILED: edit line {number} not read: {line.strip()}")

    vias = read_via_layers(arguments.tech_lef)
    try:
        base_components, base_nets, base_special = read_def(arguments.base, vias)
        eco_components, eco_nets, eco_special = read_def(arguments.eco, vias)
    except Unread as error:
        sys.exit(f"eco compare: FAILED: not read: {error}")

    added = sorted(set(eco_components) - set(base_components))
    removed = sorted(set(base_components) - set(eco_components))
    resized = sorted(name for name in base_components if name in eco_components
                     and base_components[name][0] != eco_components[name][0])
    moved = sorted(name for name in base_components if name in eco_components
                   and base_components[name][1] != eco_components[name][1])

    # Every net, special ones included, whose connections or wires differ
    empty = {"pins": set(), "use": "", "shapes": Counter(), "layers": set(), "length": Counter()}
    rows, connections, failures = [], [], []
    changed_layers = Counter()
    length_before, length_after = Counter(), Counter()
    changed_before, changed_after = Counter(), Counter()
    for kind, before_nets, after_nets in (("net", base_nets, eco_nets), ("special net", base_special, eco_special)):
        for name in sorted(set(before_nets) | set(after_nets)):
            before = before_nets.get(name, empty)
            after = after_nets.get(name, empty)
            if kind == "net":
                length_before.update(before["length"])
                length_after.update(after["length"])
            if kind == "net" and before["pins"] != after["pins"]:
                connections.append(name)
            if before["shapes"] == after["shapes"]:
                continue
            difference = (before["shapes"] - after["shapes"]) + (after["shapes"] - before["shapes"])
            layers = Counter()
            for shape in difference.elements():
                layer, tail = shape[1], shape[3]
                for name_of_layer in (vias[tail.split()[0]] if tail and tail.split()[0] in vias else [layer]):
                    layers[name_of_layer] += 1
            changed_layers.update(layers)
            if kind == "net":
                changed_before.update(before["length"])
                changed_after.update(after["length"])
            role = "touched" if kind == "net" and name in touched else "other"
            use = after["use"] or before["use"] or "-"
            rows.append((name, kind, role, use, layer_list(before["layers"]), layer_list(after["layers"]),
                         layer_list(layers)))
            if role == "other":
                failures.append(f"FAILED: {kind} {name} ({use.lower()}) changed, not touched by the edits, "
                                f"on {layer_list(layers)}")
            held = sorted(set(layers) & set(held_layers))
            if held:
                failures.append(f"FAILED: {kind} {name} changed on the held layers {' '.join(held)}")
    if added or removed or resized or moved:
        failures.append(f"FAILED: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, "
                        f"moved {len(moved)}")

    others = [row for row in rows if row[2] == "other"]
    clocks = [row for row in others if row[3] == "CLOCK"]
    lines = [f"cells: base {len(base_components)}, eco {len(eco_components)}; added {len(added)}, "
             f"removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
             f"nets: {len(connections)} with changed connections, {len(rows)} with changed wires "
             f"({len(rows) - len(others)} of the {len(touched)} touched, {len(others)} others, "
             f"{len(clocks)} of them clock nets)",
             f"held layers: {' '.join(held_layers)}",
             f"changed layers: {layer_list(changed_layers)} ({len(changed_layers)} masks, one for each metal "
             f"or via layer with a shape added or removed)",
             "signal and clock wire by layer, um: layer, all nets before, after, change, "
             "changed nets before, after, change"]
    for layer in sorted(set(length_before) | set(length_after), key=lambda name: int(name[1:])):
        lines.append(f"  {layer} {length_before[layer]:.1f} {length_after[layer]:.1f} "
                     f"{length_after[layer] - length_before[layer]:+.1f} {changed_before[layer]:.1f} "
                     f"{changed_after[layer]:.1f} {changed_after[layer] - changed_before[layer]:+.1f}")
    lines.append("changed nets: name, kind, touched or other, use, layers before, layers after, layers changed")
    for row in rows:
        lines.append("  " + " | ".join(row))
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("connections changed", connections)):
        for name in names:
            lines.append(f"{title}: {name}")
    lines += failures
    lines.append(f"eco compare: {'FAILED, ' + str(len(failures)) + ' failures' if failures else 'passed'}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("added:", "connections changed:"))))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
