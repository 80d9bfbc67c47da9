#!/usr/bin/env python3
"""Picture of a final layout with every standard cell coloured by the RTL unit that it belongs to."""

import argparse
import collections
import os
import re
import struct
import sys
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay

# Units in the order of the data flow, with their colours. Synthesis keeps the hierarchical name of
# registers, macros and clock gates only, so the rest of the logic is given a unit by its connections.
UNITS = [
    ("ring_node", r"u_ring_node\.", "#8c564b"),
    ("cfg_regs", r"u_cfg_regs\.", "#e377c2"),
    ("reset synchronizers", r"u_(core|ring)_reset\.", "#7f7f7f"),
    ("frame_ctrl", r"u_frame_ctrl\.", "#bcbd22"),
    ("matrix_table", r"u_matrix_table\.", "#9467bd"),
    ("row_setup", r"u_row_setup\.", "#ff7f0e"),
    ("coord_gen", r"u_coord_gen\.", "#d62728"),
    ("window_addr", r"u_line_cache\.u_window_addr\.", "#1f77b4"),
    ("replay_buffer", r"u_line_cache\.u_replay_buffer\.", "#17becf"),
    ("line_cache", r"u_line_cache\.", "#aec7e8"),
    ("fill_unit", r"u_fill_unit\.", "#2ca02c"),
    ("resampler", r"u_resampler\.", "#ffbb78"),
    ("out_pack", r"u_out_pack\.", "#98df8a"),
    ("spares", r"spare_", "#ff00ff"),
]
SPARES = "spares"
CLOCK_TREE = ("clock tree", "#000000")
UNPLACED_UNIT = ("no unit found", "#c7c7c7")
SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO_CLASS = "BLOCK"

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "clocks": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "USE" and pin and words[1].rstrip(";") == "CLOCK":
                    masters[name]["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(handle, section):
    """The statements of a DEF section, each as one string."""
    for line in handle:
        if line.startswith(section + " "):
            break
    else:
        sys.exit(f"picture_units: the DEF has no {section} section")
    current = []
    for line in handle:
        if line.startswith("END " + section):
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            current = [stripped]
        else:
            current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    with open(path) as handle:
        head = []
        for line in handle:
            head.append(line)
            if line.startswith("DIEAREA"):
                break
        text = "".join(head)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.findall(r"-?\d+", text.split("DIEAREA")[1])]
        for statement in statements(handle, "COMPONENTS"):
            words = statement.split()
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                continue
            components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
        for statement in statements(handle, "PINS"):
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match and "+ SPECIAL" not in statement:
                ports[statement.split()[1]] = (int(match.group(2)), int(match.group(3)))
        for statement in statements(handle, "NETS"):
            words = statement.split(None, 2)
            head, _, routes = statement.partition(" + ")
            pins = CONNECTION.findall(head)
            nets[words[1]] = (pins, routed_length(routes))
    return units, die, components, ports, nets


def routed_length(routes):
    total = 0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", routes)[1:]:
        segment = re.sub(r"RECT \([^)]*\)", "", segment)
        last = None
        for x, y in POINT.findall(segment):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def unit_of(name):
    plain = name.replace("\\", "")
    for unit, pattern, _ in UNITS:
        if re.match(pattern, plain):
            return unit
    return None


def assign_units(components, nets, masters):
    drivers = {}
    loads = collections.defaultdict(list)
    clock_nets = set()
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            master = masters.get(components.get(instance, ("",))[0])
            if master is None:
                continue
            if pin in master["outputs"]:
                drivers[net] = instance
            else:
                loads[instance].append(net)
                if pin in master["clocks"]:
                    clock_nets.add(net)
    outputs = collections.defaultdict(list)
    for net, instance in drivers.items():
        outputs[instance].append(net)

    units = {}
    for instance, (master, *_) in components.items():
        if SKIPPED_MASTERS.match(master):
            continue
        unit = unit_of(instance)
        if unit:
            units[instance] = unit
        elif any(net in clock_nets for net in outputs[instance]):
            units[instance] = CLOCK_TREE[0]

    # Logic takes the unit of the nearest register or macro that it feeds, else of the nearest that feeds it.
    # Spares pass their unit to no other cell, because their flops share the scan chains and the scan enable
    # net with the registers of the design.
    queue = collections.deque(instance for instance, unit in units.items() if unit != SPARES)
    while queue:
        instance = queue.popleft()
        for net in loads[instance]:
            driver = drivers.get(net)
            if net in clock_nets or driver is None or driver in units or driver not in components:
                continue
            if SKIPPED_MASTERS.match(components[driver][0]):
                continue
            units[driver] = units[instance]
            queue.append(driver)
    queue = collections.deque(instance for instance, unit in units.items() if unit != SPARES)
    while queue:
        instance = queue.popleft()
        for net in outputs[instance]:
            if net in clock_nets:
                continue
            for load, _ in nets[net][0]:
                if load in units or load not in components or SKIPPED_MASTERS.match(components[load][0]):
                    continue
                units[load] = units[instance]
                queue.append(load)
    for instance, (master, *_) in components.items():
        if instance not in units and not SKIPPED_MASTERS.match(master):
            units[instance] = UNPLACED_UNIT[0]
    return units, drivers, clock_nets


def cell_box(master, x, y, orientation, masters, units):
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def draw(arguments, units_per_micron, die, components, masters, units):
    layout = db.Layout()
    layout.dbu = 1.0 / units_per_micron
    top = layout.create_cell("units")
    colours = [(unit, colour) for unit, _, colour in UNITS] + [CLOCK_TREE, UNPLACED_UNIT]
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(colours)}
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)

    top.shapes(outline).insert(db.Box(*die))
    text = db.TextGenerator.default_generator()
    label_height = 4.0
    for instance, (master, x, y, orientation) in components.items():
        if master not in masters:
            continue
        box = cell_box(master, x, y, orientation, masters, units_per_micron)
        if masters[master]["class"] == MACRO_CLASS:
            top.shapes(outline).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                db.Point(box.right, box.bottom), box.p1], 400))
            name = re.sub(r"^u_(line_cache|matrix_table)\.u_(bank_|table)?", "", instance.replace("\\", ""))
            name = name.replace(".u_macro", "") or "table"
            if "table" in instance:
                name = "matrix table"
            glyphs = text.text(name, layout.dbu, label_height / (text.height() * text.dbu()))
            glyphs.move(box.center().x - glyphs.bbox().width() // 2, box.center().y - glyphs.bbox().height() // 2)
            top.shapes(labels).insert(glyphs)
        elif instance in units:
            top.shapes(layers[units[instance]]).insert(box)

    # Legend beside the die
    counts = collections.Counter(unit for instance, unit in units.items()
                                 if masters[components[instance][0]]["class"] != MACRO_CLASS)
    left = die[2] + 8 * units_per_micron
    step = (die[3] - die[1]) // (len(colours) + 1)
    swatch = int(step * 0.6)
    for index, (unit, _) in enumerate(colours):
        bottom = die[3] - (index + 1) * step
        top.shapes(layers[unit]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        glyphs = text.text(f"{unit} ({counts[unit]})", layout.dbu, label_height * 1.4 / (text.height() * text.dbu()))
        glyphs.move(left + swatch + 2 * units_per_micron, bottom + (swatch - glyphs.bbox().height()) // 2)
        top.shapes(labels).insert(glyphs)

    # Caption under the die
    glyphs = text.text(caption(arguments), layout.dbu, label_height * 1.4 / (text.height() * text.dbu()))
    glyphs.move(die[0], die[1] - glyphs.bbox().height() - 4 * units_per_micron)
    top.shapes(labels).insert(glyphs)

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "units.oas")
        layout.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(path, True)
        view.clear_layers()
        for unit, colour in colours:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{layout.get_info(layers[unit]).layer}/0"
            properties.fill_color = properties.frame_color = int(colour[1:], 16)
            properties.dither_pattern = 0
            properties.width = 0
            view.insert_layer(view.end_layers(), properties)
        for layer, colour in ((outline, 0x000000), (labels, 0x000000)):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{layout.get_info(layer).layer}/0"
            properties.fill_color = properties.frame_color = colour
            properties.dither_pattern = 0 if layer == labels else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_fit()
        view.save_image(arguments.output, arguments.width, arguments.height)
    add_png_comment(arguments.output, f"{caption(arguments)}, from {arguments.def_file}")
    return counts


def caption(arguments):
    return f"{arguments.title} by RTL unit, drawn by flow/picture_units.py (make picture-units)"


def add_png_comment(path, comment):
    """Puts a tEXt chunk with the comment behind the PNG's header chunk, so that the file names its generator."""
    with open(path, "rb") as handle:
        data = handle.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\0" + comment.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def edge_of(point, die):
    x, y = point
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get) + " pins"


def unit_nets(nets, drivers, clock_nets, units, ports, die):
    """Nets from one unit to another, or to the pins of an edge: count and routed length, by (source, target)."""
    pairs = collections.defaultdict(lambda: [0, 0])
    for net, (pins, length) in nets.items():
        if net in clock_nets:
            continue
        port_edges = {edge_of(ports[pin], die) for instance, pin in pins if instance == "PIN" and pin in ports}
        if net in drivers:
            source = units.get(drivers[net])
        elif len(port_edges) == 1:
            source = next(iter(port_edges))
        else:
            continue
        targets = {units.get(instance) for instance, _ in pins if instance not in (drivers.get(net), "PIN")}
        if net in drivers:
            targets |= port_edges
        targets -= {None, source}
        for target in targets:
            pairs[(source, target)][0] += 1
            pairs[(source, target)][1] += length / len(targets)
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="PNG file")
    parser.add_argument("--report", required=True, help="text file with each unit's place and its nets to others")
    parser.add_argument("--title", default="Final layout", help="what the picture shows, for its caption")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--height", type=int, default=420)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    units_per_micron, die, components, ports, nets = read_def(arguments.def_file)
    missing = sorted({master for master, *_ in components.values()} - set(masters))
    if missing:
        sys.exit(f"picture_units: no LEF for {' '.join(missing[:5])}")
    units, drivers, clock_nets = assign_units(components, nets, masters)
    counts = draw(arguments, units_per_micron, die, components, masters, units)

    lines = [f"Units of {arguments.def_file}: standard cells, their area and centre, in um from the die's lower left corner"]
    width = (die[2] - die[0]) / units_per_micron
    height = (die[3] - die[1]) / units_per_micron
    lines.append(f"die {width:.1f} x {height:.1f}")
    area = collections.Counter()
    centre = collections.defaultdict(lambda: [0.0, 0.0])
    spread = collections.defaultdict(list)
    for instance, unit in units.items():
        master, x, y, orientation = components[instance]
        if masters[master]["class"] == MACRO_CLASS:
            continue
        box = cell_box(master, x, y, orientation, masters, units_per_micron)
        size = box.width() * box.height() / units_per_micron ** 2
        area[unit] += size
        centre[unit][0] += size * box.center().x / units_per_micron
        centre[unit][1] += size * box.center().y / units_per_micron
        spread[unit].append((box.center().x / units_per_micron, box.center().y / units_per_micron))
    for unit, _ in [(unit, colour) for unit, _, colour in UNITS] + [CLOCK_TREE, UNPLACED_UNIT]:
        if not counts[unit]:
            continue
        xs = sorted(x for x, _ in spread[unit])
        ys = sorted(y for _, y in spread[unit])
        low, high = len(xs) // 10, len(xs) * 9 // 10
        lines.append(f"{unit:20s} cells {counts[unit]:6d} area {area[unit]:8.1f} centre "
                     f"({centre[unit][0] / area[unit]:6.1f}, {centre[unit][1] / area[unit]:6.1f}) "
                     f"middle 80% x {xs[low]:6.1f}-{xs[min(high, len(xs) - 1)]:6.1f} "
                     f"y {ys[low]:6.1f}-{ys[min(high, len(ys) - 1)]:6.1f}")
    lines.append("")
    lines.append("Nets between units and to the pins (clock nets left out): source, target, nets, routed length in um")
    for (source, target), (count, length) in sorted(unit_nets(nets, drivers, clock_nets, units, ports, die).items(),
                                                     key=lambda item: -item[1][1]):
        lines.append(f"{source:20s} {target:20s} {count:6d} {length / units_per_micron:10.1f}")
    lines.append("")
    lines.append("Nets out of each macro: nets, routed length in um, mean per net")
    for macro in sorted(name for name, (master, *_) in components.items() if masters[master]["class"] == MACRO_CLASS):
        lengths = [length for net, (_, length) in nets.items() if drivers.get(net) == macro]
        if lengths:
            lines.append(f"{macro.replace(chr(92), ''):36s} {len(lengths):4d} {sum(lengths) / units_per_micron:8.1f} "
                         f"{sum(lengths) / len(lengths) / units_per_micron:6.1f}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
