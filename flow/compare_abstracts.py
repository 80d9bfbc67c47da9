#!/usr/bin/env python3
"""Holds a new LEF abstract of the block to the pin geometry of a base one."""

import argparse
import os
import re
import sys
from collections import Counter

from check_abstract import AbstractError, read_abstract

MACRO_STATEMENTS = ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE")


def read_ports(path, macro):
    """Units, macro statements and the PORT groups of each pin, which read_abstract checks but does not keep.

    read_abstract has already accepted every line, so a plain scan is enough here. The rectangles of each pin
    come in file order, so the counts per PORT split its shapes into their ports.
    """
    units = None
    statements = {}
    counts = {}
    pin = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            words = line.split()
            if not words:
                continue
            units_match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
            if units_match:
                units = int(units_match.group(1))
            elif pin is None and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                counts[pin] = []
            elif pin is None and words[0] in MACRO_STATEMENTS:
                statements[words[0]] = " ".join(words[1:]).rstrip(" ;")
            elif pin is not None and line == "PORT":
                counts[pin].append(0)
            elif pin is not None and words[0] == "RECT":
                counts[pin][-1] += 1
            elif pin is not None and line == f"END {pin}":
                pin = None
    if units is None:
        raise AbstractError(f"{path}: no DATABASE MICRONS in UNITS")
    missing = [statement for statement in ("CLASS", "ORIGIN") if statement not in statements]
    if missing:
        raise AbstractError(f"{path}: missing {' and '.join(missing)} in MACRO {macro['name']}")

    ports = {}
    for name, pin_data in macro["pins"].items():
        shapes = [to_units(shape, units, path, name) for shape in pin_data["shapes"]]
        if sum(counts.get(name, [])) != len(shapes):
            raise AbstractError(f"{path}: pin {name}: {len(shapes)} shapes but {sum(counts.get(name, []))} in its ports")
        groups = []
        for count in counts[name]:
            groups.append(tuple(sorted(shapes[:count])))
            shapes = shapes[count:]
        ports[name] = sorted(groups)
    size = tuple(round(value * units) for value in macro["size"])
    return units, statements, ports, size


def to_units(shape, units, path, pin):
    layer, *box = shape
    scaled = [value * units for value in box]
    rounded = [round(value) for value in scaled]
    if any(abs(value - whole) > 1e-6 for value, whole in zip(scaled, rounded)):
        box_text = " ".join(f"{value:g}" for value in box)
        raise AbstractError(f"{path}: pin {pin}: RECT {box_text} is off the grid of {units} per um")
    return (layer, *rounded)


def shape_text(shape, units):
    layer, *box = shape
    return f"{layer} " + " ".join(f"{value / units:g}" for value in box)


def compare(base, new):
    faults = []
    for label, base_value, new_value in (("UNITS DATABASE MICRONS", base["units"], new["units"]),
                                         ("MACRO", base["macro"]["name"], new["macro"]["name"]),
                                         ("SIZE", base["size"], new["size"])):
        if base_value != new_value:
            if label == "SIZE":
                base_value, new_value = (" BY ".join(f"{value:g}" for value in size)
                                         for size in (base["macro"]["size"], new["macro"]["size"]))
            faults.append(f"{label}: {base_value} in the base, {new_value} in the new abstract")
    for statement in MACRO_STATEMENTS:
        base_value = base["statements"].get(statement)
        new_value = new["statements"].get(statement)
        if base_value != new_value:
            faults.append(f"{statement}: {base_value or 'none'} in the base, {new_value or 'none'} in the new abstract")

    base_pins = base["macro"]["pins"]
    new_pins = new["macro"]["pins"]
    only = [f"pin {name} is only in the base abstract" for name in base_pins if name not in new_pins]
    only += [f"pin {name} is only in the new abstract" for name in new_pins if name not in base_pins]

    differing = {}
    for name, base_pin in base_pins.items():
        new_pin = new_pins.get(name)
        if new_pin is None:
            continue
        notes = []
        for field in ("direction", "use"):
            if base_pin[field] != new_pin[field]:
                notes.append(f"{field.upper()} {base_pin[field]} in the base, {new_pin[field]} in the new abstract")
        base_ports = base["ports"][name]
        new_ports = new["ports"][name]
        if base_ports != new_ports:
            if len(base_ports) != len(new_ports):
                notes.append(f"{len(base_ports)} PORT groups in the base, {len(new_ports)} in the new abstract")
            base_shapes = Counter(shape for port in base_ports for shape in port)
            new_shapes = Counter(shape for port in new_ports for shape in port)
            removed = sorted((base_shapes - new_shapes).elements())
            added = sorted((new_shapes - base_shapes).elements())
            notes += [f"RECT {shape_text(shape, base['units'])} only in the base" for shape in removed]
            notes += [f"RECT {shape_text(shape, new['units'])} only in the new abstract" for shape in added]
            if not removed and not added and len(base_ports) == len(new_ports):
                notes.append("the same rectangles, grouped into other ports")
        if notes:
            differing[name] = notes
    return faults, only, differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="LEF abstract to compare against")
    parser.add_argument("--lef", required=True, help="new LEF abstract")
    arguments = parser.parse_args()

    abstracts = {}
    for role, path in (("base", arguments.base), ("new", arguments.lef)):
        if not os.path.isfile(path):
            sys.exit(f"compare abstracts: FAIL: missing file {path}")
        try:
            macro = read_abstract(path)
            units, statements, ports, size = read_ports(path, macro)
        except AbstractError as error:
            sys.exit(f"compare abstracts: FAIL: {error}")
        abstracts[role] = {"macro": macro, "units": units, "statements": statements, "ports": ports, "size": size}
        print(f"compare abstracts: {role} {path}: macro {macro['name']}, {len(macro['pins'])} pins, "
              f"{len(macro['obstructions'])} obstruction rectangles")

    base, new = abstracts["base"], abstracts["new"]
    print(f"compare abstracts: obstructions are not compared, since routing changes them "
          f"({len(base['macro']['obstructions'])} and {len(new['macro']['obstructions'])} rectangles)")
    faults, only, differing = compare(base, new)
    for fault in faults:
        print(f"DIFF macro {fault}")
    for line in only:
        print(f"DIFF {line}")
    for name, notes in differing.items():
        for note in notes:
            print(f"DIFF pin {name}: {note}")

    pins = len(set(base["macro"]["pins"]) | set(new["macro"]["pins"]))
    failed = faults or only or differing
    print(f"compare abstracts: {'FAIL' if failed else 'PASS'}: {pins} pins, {len(differing)} differ, "
          f"{len(only)} in one abstract only, macro statements: {len(faults)} differ")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
