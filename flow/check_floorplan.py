#!/usr/bin/env python3
"""Holds a placed eis_warp and the layout settings to the floorplan, SoC and scan targets of the specification."""

import argparse
import fnmatch
import re
import sys
import tomllib

# Targets of the specification that the layout settings must carry
TARGETS = {
    "utilization": 0.48,
    "scan_chains": 16,
    "padding_sites": 1,
    "padding_min_signal_pins": 5,
    "reserved_track_period": 4,
    "reserved_track_layers": "M6 M7",
    "clock_trunk_layers": "M6 M7",
    "macro_grid_x": 0.432,
    "macro_grid_y": 2.16,
    "stack_pitch_y": 43.2,
}
UTILIZATION_TOLERANCE = 0.01
SPARE_PREFIX = "spare_"
STACK_PATTERN = re.compile(r"u_bank_([0-3])_([0-3])\.u_macro$")
TABLE_PATTERN = re.compile(r"u_table\.u_macro$")
RAM_MASTER = "fakeram_256x64"
TABLE_MASTER = "fakeram7_64x256"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.waived = 0

    def waive(self, name, faults, reason):
        self.waived += 1
        print(f"WAIVED {name}: {reason}")
        for fault in faults:
            print(f"     {fault}")

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:12]:
                print(f"     {fault}")
            if len(faults) > 12:
                print(f"     and {len(faults) - 12} more")
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def tcl_glob(pattern):
    """A Tcl string match pattern as an fnmatch pattern."""
    return pattern.replace("\\[", "[[]").replace("\\]", "]")


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                shapes = []
                layer = None
                for item in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    if item.group(1):
                        layer = item.group(1)
                    else:
                        shapes.append((layer, *map(float, item.group(2, 3, 4, 5))))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "shapes": shapes,
                }
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1).split() if kind else [],
                "pins": pins,
            }
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "tracks": {}, "rows": []}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die is None:
        sys.exit(f"check_floorplan: no DIEAREA in {path}")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    for track in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"][(layer, axis)] = (int(start) / scale, int(count), int(step) / scale)

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for item in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item.group(3))
            design["components"][unescape(item.group(1))] = {
                "master": item.group(2),
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "orient": place.group(4) if place else None,
            }
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for item in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section.group(1), re.S):
            body = item.group(3)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            use = re.search(r"USE\s+(\w+)", body)
            design["pins"][unescape(item.group(1))] = {
                "net": unescape(item.group(2)),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for item in re.finditer(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
            design["blockages"].append((item.group(1), *(int(value) / scale for value in item.group(2, 3, 4, 5))))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for item in re.finditer(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", section.group(1)):
            design["nets"][unescape(item.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.group(2))
            ]
    return design


def core_box(design):
    if not design["rows"]:
        return None
    height = 0.27
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + height)


def box_of(component, masters):
    master = masters[component["master"]]
    return (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-4


def pin_points(component, master):
    """Centres of the signal pin shapes of a placed macro, with their layer."""
    points = []
    for name, pin in master["pins"].items():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if component["orient"] in ("FN", "S"):
                cx = master["width"] - cx
            if component["orient"] in ("FS", "S"):
                cy = master["height"] - cy
            points.append((name, layer, component["x"] + cx, component["y"] + cy))
    return points


def pin_side(component, master):
    """Edge of a placed macro that holds its signal pins."""
    xs = [x for _, _, x, _ in pin_points(component, master)]
    if not xs:
        return None
    left, right = component["x"], component["x"] + master["width"]
    middle = sum(xs) / len(xs)
    return "west" if middle - left < right - middle else "east"


def expand_ports(word):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", word)
    if not match:
        return [word]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if first <= last else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    groups, partners = {}, {}
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*(#|$)", line):
                continue
            edge, group, *words = line.split()
            ports = []
            for word in words:
                own, _, partner = word.partition("=")
                own_ports = expand_ports(own)
                ports += own_ports
                if partner:
                    partners.update(zip(own_ports, expand_ports(partner)))
            groups[(edge, group)] = ports
    return groups, partners


def check_settings(report, settings, limits):
    faults = []
    for name, target in TARGETS.items():
        if name not in settings:
            faults.append(f"{name} is not set")
            continue
        value = settings[name]
        if isinstance(target, float):
            try:
                matches = abs(float(value) - target) < 1e-9
            except ValueError:
                matches = False
        elif isinstance(target, int):
            matches = value.strip() == str(target)
        else:
            matches = value.split() == target.split()
        if not matches:
            faults.append(f"{name} is {value}, the specification's target is {target}")
    routing = limits.get("routing", {})
    top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    for name, value in (("signal_layers", signal_top), ("clock_layers", clock_top), ("top_signal_layer", settings.get("top_signal_layer"))):
        if value != top:
            faults.append(f"{name} ends on {value}, the limit's top signal layer is {top}")
    if settings.get("top_supply_layer") != supply:
        faults.append(f"top_supply_layer is {settings.get('top_supply_layer')}, the limit's is {supply}")
    report.check("settings", faults, f"targets held, signals up to {top}, supplies up to {supply}")


def check_die(report, design):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    faults = []
    if abs(width - 2 * height) > 0.002 * width:
        faults.append(f"die {width:.3f} x {height:.3f} um is not 2:1")
    if width <= height:
        faults.append("the long edge is not south")
    report.check("die", faults, f"{width:.3f} x {height:.3f} um")


def check_frozen_outline(report, design, frozen):
    faults = []
    if design["die"] != frozen["die"]:
        faults.append(f"die {design['die']}, frozen {frozen['die']}")
    if core_box(design) != core_box(frozen):
        faults.append(f"core {core_box(design)}, frozen {core_box(frozen)}")
    report.check("frozen outline", faults, "die and core equal to the frozen floorplan's")


def pending_keys(path):
    if not path:
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def check_utilization(report, design, masters, target, waived=False, spares=None):
    core = core_box(design)
    if core is None:
        report.check("utilization", ["no rows"])
        return
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["width"] * master["height"]
        if master["class"][:1] == ["BLOCK"]:
            macros += area
        elif master["class"] == ["CORE"]:
            cells += area
    # Spare cells are placed after the floorplan, so they are counted from the placed layout
    spare_area = 0.0
    spare_count = 0
    if spares is not None:
        for name, component in spares["components"].items():
            master = masters.get(component["master"])
            if name.startswith(SPARE_PREFIX) and master is not None and name not in design["components"]:
                spare_area += master["width"] * master["height"]
                spare_count += 1
        if not spare_count:
            report.check("utilization", ["no spare cells in the placed layout"])
            return
        cells += spare_area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + macros) / core_area
    faults = []
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"start utilization {100 * utilization:.2f}%, target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
    detail = f"{100 * utilization:.2f}% of {core_area:.0f} um2 ({cells:.0f} um2 cells, {macros:.0f} um2 macros)"
    if spare_count:
        detail += f", {spare_count} spare cells of {spare_area:.1f} um2 counted"
    # A release on a frozen die can't resize it, so a miss listed as pending is reported as waived.
    if faults and waived:
        report.waive("utilization", faults, f"{detail}; the die is frozen, and the miss is listed in signoff/pending")
        return
    report.check("utilization", faults, detail)


def check_macros(report, design, masters, settings):
    die = design["die"]
    core = core_box(design) or die
    grid_x, grid_y = float(settings.get("macro_grid_x", 0.432)), float(settings.get("macro_grid_y", 2.16))
    channel_min = float(settings.get("channel_min", 12.0))
    pitch = float(settings.get("stack_pitch_y", 43.2))
    faults, track_faults = [], []
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", [])[:1] == ["BLOCK"]}
    stacks, tables = {}, []
    for name, component in macros.items():
        master = masters[component["master"]]
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        if component["orient"] not in ("N", "FN"):
            faults.append(f"{name} has orientation {component['orient']}; pins on the left edge allow only N and FN")
        lx, ly, ux, uy = box_of(component, masters)
        if lx < core[0] - 1e-6 or ly < core[1] - 1e-6 or ux > core[2] + 1e-6 or uy > core[3] + 1e-6:
            faults.append(f"{name} leaves the core")
        if not (on_grid(lx, grid_x) and on_grid(ly, grid_y)):
            faults.append(f"{name} origin ({lx:.3f}, {ly:.3f}) is off the {grid_x} x {grid_y} um grid")
        side = pin_side(component, master)
        edge_distance = lx - die[0] if side == "west" else die[2] - ux
        if edge_distance < channel_min:
            faults.append(f"{name} faces its pins {side} to the die edge {edge_distance:.2f} um away")
        tracks = design["tracks"].get(("M4", "Y"))
        for pin, layer, x, y in pin_points(component, master):
            if layer != "M4" or tracks is None:
                continue
            start, count, step = tracks
            index = (y - start) / step
            if abs(index - round(index)) > 1e-3 or not 0 <= round(index) < count:
                track_faults.append(f"{name}/{pin} at y {y:.4f} is off the M4 tracks")
        match = STACK_PATTERN.search(name)
        if component["master"] == RAM_MASTER and match:
            stacks.setdefault(int(match.group(1)), {})[int(match.group(2))] = component
        elif component["master"] == TABLE_MASTER and TABLE_PATTERN.search(name):
            tables.append((name, component))
        else:
            faults.append(f"{name} ({component['master']}) is no line cache or table macro")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = box_of(macros[first], masters), box_of(macros[second], masters)
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                faults.append(f"{first} overlaps {second}")
    if sorted(stacks) != [0, 1, 2, 3] or any(sorted(columns) != [0, 1, 2, 3] for columns in stacks.values()):
        faults.append(f"line cache stacks incomplete: {dict((row, sorted(columns)) for row, columns in stacks.items())}")
    else:
        spans = []
        for row, columns in sorted(stacks.items()):
            left_lower, left_upper, right_lower, right_upper = (columns[c] for c in (0, 1, 2, 3))
            ram = masters[RAM_MASTER]
            if left_lower["orient"] != "FN" or left_upper["orient"] != "FN":
                faults.append(f"stack {row}: the left column is not mirrored, so its pins do not face the channel")
            if right_lower["orient"] != "N" or right_upper["orient"] != "N":
                faults.append(f"stack {row}: the right column is not upright, so its pins do not face the channel")
            for lower, upper in ((left_lower, left_upper), (right_lower, right_upper)):
                if abs(lower["x"] - upper["x"]) > 1e-6 or abs(upper["y"] - lower["y"] - pitch) > 1e-6:
                    faults.append(f"stack {row}: upper macro not {pitch} um above the lower one")
            channel = right_lower["x"] - (left_lower["x"] + ram["width"])
            if channel < channel_min - 1e-6:
                faults.append(f"stack {row}: pin channel {channel:.3f} um, under {channel_min}")
            spans.append((left_lower["x"], right_upper["x"] + ram["width"], right_upper["y"] + ram["height"]))
        left, right = min(s[0] for s in spans), max(s[1] for s in spans)
        centre = (core[0] + core[2]) / 2
        if abs((left + right) / 2 - centre) > 0.05 * (core[2] - core[0]):
            faults.append(f"stacks centred at x {(left + right) / 2:.1f} um, the core at {centre:.1f}")
        if core[3] - max(s[2] for s in spans) > grid_y:
            faults.append("stacks are not at the north edge of the core")
    if len(tables) != 1:
        faults.append(f"{len(tables)} matrix table macros, expected 1")
    else:
        name, component = tables[0]
        master = masters[component["master"]]
        lx, ly, ux, uy = box_of(component, masters)
        if pin_side(component, master) != "east":
            faults.append(f"{name} does not face its pins east")
        if (lx + ux) / 2 > (die[0] + die[2]) / 3 or (ly + uy) / 2 < (die[1] + die[3]) / 2:
            faults.append(f"{name} is not in the north-west")
    report.check("macros", faults, f"{len(macros)} macros: 4 stacks with channels, table in the north-west")
    report.check("macro pins on tracks", track_faults, "every macro signal pin on an M4 track")
    return macros


def check_keep_outs(report, design, masters, macros, settings):
    halo = float(settings.get("macro_halo", 0.0))
    boxes = [box_of(component, masters) for component in macros.values() if component["x"] is not None]
    faults = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"][:1] != ["CORE"] or component["x"] is None:
            continue
        lx, ly, ux, uy = box_of(component, masters)
        for box in boxes:
            if lx < box[2] + halo - 1e-6 and box[0] - halo < ux - 1e-6 and ly < box[3] + halo - 1e-6 and box[1] - halo < uy - 1e-6:
                faults.append(f"{name} lies within {halo} um of a macro")
                break
    report.check("keep-outs", faults, f"no cell within {halo} um of a macro")


def check_pins(report, design, groups, partners, settings):
    die = design["die"]
    horizontal, vertical = settings.get("pin_layer_horizontal", "M4"), settings.get("pin_layer_vertical", "M5")
    faults = []
    listed = set()
    edge_of = {"south": lambda pin: abs(pin["y"] - die[1]) < 0.5 and pin["layer"] == vertical,
               "west": lambda pin: abs(pin["x"] - die[0]) < 0.5 and pin["layer"] == horizontal,
               "east": lambda pin: abs(pin["x"] - die[2]) < 0.5 and pin["layer"] == horizontal}
    for (edge, group), ports in groups.items():
        for port in ports:
            listed.add(port)
            pin = design["pins"].get(port)
            if pin is None or pin["x"] is None:
                faults.append(f"{port} is missing or unplaced")
            elif not edge_of[edge](pin):
                faults.append(f"{port} is not on the {edge} edge on its layer ({pin['layer']} at {pin['x']:.2f}, {pin['y']:.2f})")
    centre = (die[0] + die[2]) / 2
    placed = lambda ports: [design["pins"][p] for p in ports if p in design["pins"] and design["pins"][p]["x"] is not None]
    south = {group: ports for (edge, group), ports in groups.items() if edge == "south"}
    for side, names, test in (("west", ("ar", "r"), lambda x: x < centre), ("east", ("aw", "w", "b"), lambda x: x > centre)):
        ports = [port for name in names for port in south.get(name, [])]
        xs = [pin["x"] for pin in placed(ports)]
        if not all(test(x) for x in xs):
            faults.append(f"AXI {'read' if side == 'west' else 'write'} pins leave the {side} half")
        if any(b <= a for a, b in zip(xs, xs[1:])):
            faults.append(f"AXI pins of the {side} half are out of the bridge's order")
    gap = float(settings.get("centre_pin_gap", 12.0))
    for pin in placed(south.get("clock", [])):
        if abs(pin["x"] - centre) > gap:
            faults.append(f"clock, reset or frame pin at x {pin['x']:.2f} is not at the centre")
    for port, partner in partners.items():
        if port in design["pins"] and partner in design["pins"] and design["pins"][port]["y"] is not None \
                and design["pins"][partner]["y"] is not None and abs(design["pins"][port]["y"] - design["pins"][partner]["y"]) > 1e-6:
            faults.append(f"{port} is not at the height of {partner}")
    unlisted = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and name not in listed]
    faults += [f"{name} is in no group of the pin order" for name in unlisted]
    report.check("pin sides", faults, f"{len(listed)} ports on their edges, in order, east at the height of west")


def check_layers(report, design, limits):
    routing = limits.get("routing", {})
    top, supply = routing.get("top_layer", "M7"), routing.get("top_supply_layer", "M9")
    faults = []
    for name, pin in design["pins"].items():
        if pin["layer"] is None:
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != supply:
                faults.append(f"supply pin {name} on {pin['layer']}, not {supply}")
        elif LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top):
            faults.append(f"signal pin {name} on {pin['layer']}, above {top}")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in design["pins"].values()):
        faults.append("no supply pins")
    report.check("routing layers", faults, f"signal pins up to {top}, supply pins on {supply}")


def check_reserved_tracks(report, design, settings):
    period = int(settings.get("reserved_track_period", 4))
    die = design["die"]
    faults = []
    for layer in settings.get("reserved_track_layers", "M6 M7").split():
        horizontal = (layer, "Y") in design["tracks"] and layer in ("M2", "M4", "M6", "M8")
        track = design["tracks"].get((layer, "Y" if horizontal else "X"))
        if track is None:
            faults.append(f"no {layer} tracks")
            continue
        start, count, step = track
        covered = set()
        for blockage_layer, x1, y1, x2, y2 in design["blockages"]:
            if blockage_layer != layer:
                continue
            full = (x1 <= die[0] and x2 >= die[2]) if horizontal else (y1 <= die[1] and y2 >= die[3])
            centre = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
            index = round((centre - start) / step)
            if full and abs(start + index * step - centre) < 1e-4:
                covered.add(index)
        missing = [index for index in range(0, count, period) if index not in covered]
        if missing:
            faults.append(f"{len(missing)} of every {period}th {layer} track lack an obstruction over the die, first track {missing[0]}")
    report.check("reserved tracks", faults, f"every {period}th track of {settings.get('reserved_track_layers')} obstructed")


def check_scan(report, design, masters, settings):
    components = design["components"]

    def master_of(inst):
        return masters.get(components.get(inst, {}).get("master"), {"pins": {}})

    drivers, loads = {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port = design["pins"].get(pin, {})
                (drivers if port.get("direction") == "INPUT" else loads).setdefault(net, []).append(("PIN", pin))
                continue
            direction = master_of(inst)["pins"].get(pin, {}).get("direction", "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def single_input(inst):
        pins = [name for name, pin in master_of(inst)["pins"].items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]
        return pins[0] if len(pins) == 1 else None

    def clock_source(net):
        for _ in range(64):
            for inst, pin in drivers.get(net, []):
                if inst == "PIN":
                    return pin
                if "CLK" in master_of(inst)["pins"] and (inst, "CLK") in pin_net:
                    net = pin_net[(inst, "CLK")]
                elif single_input(inst) and (inst, single_input(inst)) in pin_net:
                    net = pin_net[(inst, single_input(inst))]
                else:
                    return None
                break
            else:
                return None
        return None

    def followers(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif single_input(inst) == pin and "CLK" not in master_of(inst)["pins"]:
                    outputs = [name for name, term in master_of(inst)["pins"].items() if term["direction"] == "OUTPUT"]
                    queue += [pin_net[(inst, name)] for name in outputs if (inst, name) in pin_net]
        return found

    scan_flops = {name for name, component in components.items()
                  if "SI" in masters.get(component["master"], {"pins": {}})["pins"] and "SE" in masters[component["master"]]["pins"]}
    count = int(settings.get("scan_chains", 16))
    ring_chains = {int(value) for value in settings.get("ring_scan_chains", "0").split()}
    first_stages = [tcl_glob(pattern) for pattern in settings.get("synchronizer_first_stages", "").split()]
    faults, chained, lengths = [], {}, []
    for number in range(count):
        start = f"scan_in[{number}]"
        if start not in design["pins"]:
            faults.append(f"no port {start}")
            continue
        net = design["pins"][start]["net"]
        chain, end = [], None
        while True:
            reached = followers(net)
            flops = [inst for inst, pin in reached if inst != "PIN" and inst in scan_flops]
            ports = [pin for inst, pin in reached if inst == "PIN"]
            if len(flops) > 1:
                faults.append(f"chain {number} forks after {len(chain)} flops into {flops[:3]}")
                break
            if flops:
                if flops[0] in chained or flops[0] in chain:
                    faults.append(f"{flops[0]} is in two chains or loops")
                    break
                chain.append(flops[0])
                net = pin_net.get((flops[0], "QN"))
                if net is None:
                    faults.append(f"{flops[0]} drives no net from QN")
                    break
                continue
            wanted = f"scan_out[{number}]"
            end = wanted if wanted in ports else (ports[0] if ports else None)
            break
        for inst in chain:
            chained[inst] = number
        lengths.append(len(chain))
        if end != f"scan_out[{number}]":
            faults.append(f"chain {number} of {len(chain)} flops ends at {end}, not scan_out[{number}]")
        domains = {clock_source(pin_net.get((inst, "CLK"))) for inst in chain}
        expected = "ring_clk" if number in ring_chains else "core_clk"
        if domains and domains != {expected}:
            faults.append(f"chain {number} holds flops of {sorted(str(d) for d in domains)}, expected only {expected}")
        if chain and any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in first_stages):
            faults.append(f"chain {number} ends on the synchronizer first stage {chain[-1]}")
        if not chain:
            faults.append(f"chain {number} holds no flop")
    left_out = sorted(scan_flops - set(chained))
    if left_out:
        faults.append(f"{len(left_out)} scan flops are in no chain, such as {left_out[0]}")
    enable = design["pins"].get(settings.get("scan_enable_port", "scan_en"), {}).get("net")
    direct = len(loads.get(enable, [])) if enable else 0
    if enable is None:
        faults.append("no scan enable net")
    elif direct > 64 and len(scan_flops) > 64:
        faults.append(f"scan enable drives {direct} pins without buffers")
    detail = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(scan_flops)} scan flops"
    report.check("scan chains", faults, detail)


def check_padding(report, design, masters, settings, padded_path):
    if padded_path is None:
        report.check("padding", ["no list of padded cells given"])
        return
    with open(padded_path) as handle:
        padded = set(re.findall(r"^\s+(\S+_ASAP7_\S+)\s*$", handle.read(), re.M))
    if not padded:
        report.check("padding", [f"no cell named in {padded_path}"])
        return
    site = 0.054
    sites = int(settings.get("padding_sites", 1))
    rows = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"][:1] != ["CORE"] or component["x"] is None:
            continue
        # Fill and decap cells take the space that padding keeps free of logic, so they count as free sites.
        if master["class"][1:2] == ["SPACER"]:
            continue
        rows.setdefault(round(component["y"], 3), []).append((component["x"], component["x"] + master["width"], name, component["master"]))
    faults, checked = [], 0
    for cells in rows.values():
        cells.sort()
        for index, (lx, ux, name, master) in enumerate(cells):
            if master not in padded:
                continue
            checked += 1
            if index > 0 and lx - cells[index - 1][1] < sites * site - 1e-6:
                faults.append(f"{name} has {lx - cells[index - 1][1]:.3f} um on its left")
            if index + 1 < len(cells) and cells[index + 1][0] - ux < sites * site - 1e-6:
                faults.append(f"{name} has {cells[index + 1][0] - ux:.3f} um on its right")
    report.check("padding", faults, f"{checked} cells with {sites} free site each side")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF before placement, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--limits", default="signoff/eis_warp.limits.toml")
    parser.add_argument("--padded", help="Tcl list of the padded cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen-outline", help="DEF of the release whose die and pins are kept")
    parser.add_argument("--pending", help="list of open items; outline_utilization there waives a utilization miss")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    masters = read_lef(arguments.lef)
    design = read_def(arguments.placed)
    start = read_def(arguments.floorplan_def) if arguments.floorplan_def else design
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    groups, partners = read_pin_order(arguments.pin_order)

    report = Report()
    report.check("views", [f"no LEF for {name}" for name in unknown], f"{len(masters)} masters")
    check_settings(report, settings, limits)
    check_die(report, design)
    if arguments.frozen_outline:
        check_frozen_outline(report, design, read_def(arguments.frozen_outline))
    waived = bool(arguments.frozen_outline) and "outline_utilization" in pending_keys(arguments.pending)
    check_utilization(report, start, masters, TARGETS["utilization"], waived,
                      spares=design if arguments.floorplan_def else None)
    macros = check_macros(report, design, masters, settings)
    check_keep_outs(report, design, masters, macros, settings)
    check_pins(report, design, groups, partners, settings)
    check_layers(report, design, limits)
    check_reserved_tracks(report, design, settings)
    check_scan(report, design, masters, settings)
    check_padding(report, design, masters, settings, arguments.padded)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed" + (f", {report.waived} waived" if report.waived else ""))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
