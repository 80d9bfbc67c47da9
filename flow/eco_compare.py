#!/usr/bin/env python3
"""Cells, connections and wires of an ECO's final DEF against its base's."""

import argparse
import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    net = None
    layer = None
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                for name in ("COMPONENTS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if stripped.endswith(";"):
                    words = statement.split()
                    place = " ".join(words[words.index("+") + 1:-1]) if "+" in words else ""
                    components[words[1]] = (words[2], place)
                    statement = ""
                continue
            if stripped.startswith("- "):
                words = stripped.split()
                net = {"pins": set(), "wires": Counter(), "length": Counter()}
                nets[words[1]] = net
                stripped = stripped[len(words[0]) + len(words[1]) + 2:]
            if net is None:
                continue
            routing = stripped.startswith("+") or stripped.startswith("NEW") or " + ROUTED" in stripped
            if not routing:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+")[0]):
                    net["pins"].add((instance, pin))
            else:
                for segment in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", stripped):
                    words = segment.replace(";", " ").split()
                    if not words or words[0] in ("USE", "+"):
                        continue
                    layer = words[0]
                    net["wires"][" ".join(words)] += 1
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
                    if len(points) >= 2 and "RECT" not in segment:
                        previous = None
                        for x, y in points:
                            if previous is not None:
                                x = previous[0] if x == "*" else x
                                y = previous[1] if y == "*" else y
                                net["length"][layer] += (abs(float(x) - float(previous[0]))
                                                         + abs(float(y) - float(previous[1]))) / units
                            previous = (x, y)
            if stripped.endswith(";"):
                net = None
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--edits", required=True, help="edit list, whose reroute lines name the touched nets")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    touched = set()
    with open(arguments.edits) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "reroute":
                touched.add(words[1])

    base_components, base_nets = read_def(arguments.base)
    eco_components, eco_nets = read_def(arguments.eco)
    added = sorted(set(eco_components) - set(base_components))
    removed = sorted(set(base_components) - set(eco_components))
    resized = sorted(name for name in base_components if name in eco_components
                     and base_components[name][0] != eco_components[name][0])
    moved = sorted(name for name in base_components if name in eco_components
                   and base_components[name][1] != eco_components[name][1])

    rerouted = []
    connections = []
    layers = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name in sorted(set(base_nets) | set(eco_nets)):
        before = base_nets.get(name, {"pins": set(), "wires": Counter(), "length": Counter()})
        after = eco_nets.get(name, {"pins": set(), "wires": Counter(), "length": Counter()})
        if before["pins"] != after["pins"]:
            connections.append(name)
        if before["wires"] != after["wires"]:
            rerouted.append(name)
            side = 0 if name in touched else 2
            for layer in set(before["length"]) | set(after["length"]):
                layers[layer][side] += before["length"][layer]
                layers[layer][side + 1] += after["length"][layer]
    outside = [name for name in rerouted if name not in touched]

    lines = [f"cells: base {len(base_components)}, eco {len(eco_components)}; added {len(added)}, removed {len(removed)}, "
             f"resized {len(resized)}, moved {len(moved)}",
             f"nets: {len(connections)} with changed connections, {len(rerouted)} with changed wires "
             f"({len(rerouted) - len(outside)} of the {len(touched)} touched, {len(outside)} others)",
             "wire by layer, um: layer, touched nets before, after, change, other nets before, after, change"]
    for layer in sorted(layers):
        before, after, other_before, other_after = layers[layer]
        lines.append(f"  {layer} {before:.1f} {after:.1f} {after - before:+.1f} "
                     f"{other_before:.1f} {other_after:.1f} {other_after - other_before:+.1f}")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("connections changed", connections), ("rerouted outside the touched nets", outside)):
        for name in names:
            lines.append(f"{title}: {name}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3 + len(layers)]))
    sys.exit(1 if added or removed or resized or moved else 0)


if __name__ == "__main__":
    main()
