#!/usr/bin/env python3
"""Where the spare clusters stand against the registers that an ECO would touch, and what a patch found near its gates."""

import argparse
import collections
import os
import re
import statistics
import sys

from check_floorplan import read_lef, unescape
from spare_reach import FLOP_MASTER, GATE_KINDS, KINDS, SPARE_NAME, SPARE_PREFIX, Failure, read_components, unit_of

REACH = 20.0
CLUSTER_BINS = ((0, 0), (1, 24), (25, 49), (50, 99), (100, 199), (200, 399), (400, None))
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")

# Functions of the patch step's record, by the kind of spare that carries each
FUNCTION_KINDS = {"INV": ("inv_a", "inv_b"), "NAND2": ("nand2",), "NOR2": ("nor2",), "AOI21": ("aoi21",),
                  "OAI21": ("oai21",), "AO22": ("ao22",), "XNOR2": ("xnor2",), "BUF": ("buf",), "HB2": ("delay",),
                  "DFFHQN": ("flop",)}
RECORD_ROW = re.compile(r"^(\S+)\s{2,}(\S+)\s{2,}(spare_\d{3}_[a-z0-9_]+)\s{2,}(-?[\d.]+),\s*(-?[\d.]+)\s{2,}"
                        r"(-?[\d.]+),\s*(-?[\d.]+)\s{2,}([\d.]+)(?:\s{2,}(.*))?$")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_core(path, scale):
    """Core box from the DEF's rows, which come ahead of its components."""
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = ROW.match(line)
            if match:
                x, y, count, _, step, _ = map(int, match.groups())
                rows.append((x / scale, y / scale, (x + count * step) / scale))
    if len(rows) < 2:
        raise Failure(f"{path} has fewer than two rows ahead of its components")
    heights = sorted({y for _, y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    return (min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + pitch)


def function_of(master):
    for prefix, kinds in FUNCTION_KINDS.items():
        if re.match(prefix + r"(x|xp)", master):
            return prefix, kinds
    raise Failure(f"the patch record names a function {master} that no spare kind carries")


def read_record(path):
    """New cells of the patch step's record: name, function, spare, place and distance."""
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    cells = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("Spares used"):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("Reach "):
                break
            if not text.strip() or set(text.strip()) <= {"=", " ", "~"} or text.startswith("New cell"):
                continue
            match = RECORD_ROW.match(text)
            if not match:
                raise Failure(f"line {number} of {path} can't be read as a used spare: {text.strip()}")
            name, master, spare, px, py, sx, sy, reach, note = match.groups()
            cells.append({"cell": name, "function": function_of(master)[0], "spare": spare,
                          "place": (float(px), float(py)), "spare_at": (float(sx), float(sy)),
                          "distance": float(reach), "note": note or ""})
    if not cells:
        raise Failure(f"{path} has no table of used spares")
    return cells


def groups_of(cells, reach):
    """New cells joined into groups wherever two places lie within the reach of each other."""
    places = sorted({cell["place"] for cell in cells})
    parent = {place: place for place in places}

    def root(place):
        while parent[place] != place:
            place = parent[place]
        return place

    for a in places:
        for b in places:
            if a < b and distance(a, b) <= reach:
                parent[root(b)] = root(a)
    groups = collections.defaultdict(list)
    for cell in cells:
        groups[root(cell["place"])].append(cell)
    return sorted(groups.values(), key=len, reverse=True)


def bin_label(low, high):
    if high is None:
        return f"{low} or more"
    return str(low) if low == high else f"{low} to {high}"


def survey(arguments):
    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
    masters = read_lef(arguments.lef)
    scale, components = read_components(arguments.def_file)
    core = read_core(arguments.def_file, scale)
    reach = arguments.reach

    missing = sorted({master for _, master, *_ in components} - set(masters))
    if missing:
        raise Failure(f"no LEF view of {len(missing)} master(s): {', '.join(missing[:8])}")

    def centre(master, x, y):
        return x / scale + masters[master]["width"] / 2, y / scale + masters[master]["height"] / 2

    # Spares and functional registers
    spares = {}
    registers = []
    for name, master, x, y, _ in components:
        plain = unescape(name)
        if plain.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(plain)
            if not match or match.group(2) not in KINDS:
                raise Failure(f"spare {plain} doesn't parse as spare_NNN_KIND with a known kind")
            spares[plain] = (match.group(1), match.group(2), centre(master, x, y))
        elif FLOP_MASTER.match(master):
            registers.append((plain, centre(master, x, y)))
    if not spares:
        raise Failure(f"no spare cell in {arguments.def_file}")
    if not registers:
        raise Failure("no functional register (DFF or SDF master outside the spares)")

    clusters = collections.defaultdict(list)
    for index, kind, place in spares.values():
        clusters[index].append((kind, place))
    middles = {index: (statistics.fmean(p[0] for _, p in cells), statistics.fmean(p[1] for _, p in cells))
               for index, cells in clusters.items()}

    # Registers within reach of each cluster, and clusters within reach of each register
    near = {index: [] for index in clusters}
    reached = []
    for name, place in registers:
        found = [index for index, middle in middles.items() if distance(place, middle) <= reach]
        for index in found:
            near[index].append(name)
        reached.append((name, place, len(found)))

    lines = [f"Spare density of {arguments.def_file}", "",
             f"Core {core[0]:.1f} to {core[2]:.1f} um in x, {core[1]:.1f} to {core[3]:.1f} um in y. "
             f"{len(clusters)} clusters, {len(spares)} spares, {len(registers)} functional registers. Distances are "
             f"Manhattan, cluster centre to register centre, and the reach is {reach:.0f} um.", ""]

    counts = sorted(len(names) for names in near.values())
    lines.append("Registers within reach of a cluster")
    lines.append(f"  {'registers':>12s} {'clusters':>8s}")
    for low, high in CLUSTER_BINS:
        number = sum(1 for count in counts if count >= low and (high is None or count <= high))
        lines.append(f"  {bin_label(low, high):>12s} {number:8d}")
    lines.append(f"  median {statistics.median(counts):.0f}, mean {statistics.fmean(counts):.1f}, most {counts[-1]}")
    empty = sorted(index for index, names in near.items() if not names)
    lines.append(f"Clusters with no functional register within {reach:.0f} um: {len(empty)} of {len(clusters)}")
    for index in empty:
        nearest = min(distance(place, middles[index]) for _, place in registers)
        lines.append(f"  spare_{index} at ({middles[index][0]:.1f}, {middles[index][1]:.1f}), "
                     f"nearest register {nearest:.1f} um")
    lines.append("")

    # Registers whose reach falls partly off the core
    def edge_distance(place):
        return min(place[0] - core[0], core[2] - place[0], place[1] - core[1], core[3] - place[1])

    lines.append(f"Clusters within reach of a register, at the core's edge (closer than {reach:.0f} um) and inside")
    lines.append(f"  {'':8s} {'registers':>9s} {'mean':>6s} {'one':>6s} {'two':>6s} {'three+':>6s}")
    for label, chosen in (("edge", [r for r in reached if edge_distance(r[1]) < reach]),
                          ("inside", [r for r in reached if edge_distance(r[1]) >= reach])):
        if not chosen:
            continue
        found = [r[2] for r in chosen]
        lines.append(f"  {label:8s} {len(chosen):9d} {statistics.fmean(found):6.2f} {found.count(1):6d} "
                     f"{found.count(2):6d} {sum(1 for f in found if f >= 3):6d}")
    lines.append("")

    # Per unit
    lines.append("By unit: registers, the clusters within reach of any of them, and registers per such cluster")
    lines.append(f"  {'unit':16s} {'registers':>9s} {'edge':>6s} {'clusters':>8s} {'per cluster':>11s}")
    by_unit = collections.defaultdict(list)
    for name, place, _ in reached:
        by_unit[unit_of(name)].append(place)
    for unit, places in sorted(by_unit.items(), key=lambda item: -len(item[1])):
        touching = {index for index, middle in middles.items() if any(distance(p, middle) <= reach for p in places)}
        edge = sum(1 for place in places if edge_distance(place) < reach)
        lines.append(f"  {unit:16s} {len(places):9d} {edge:6d} {len(touching):8d} "
                     f"{len(places) / max(1, len(touching)):11.1f}")
    lines.append("")

    if arguments.patch_record:
        lines.extend(patch_survey(arguments.patch_record, spares, reach))
    return lines


def patch_survey(path, spares, reach):
    cells = read_record(path)
    unknown = sorted({cell["spare"] for cell in cells} - set(spares))
    if unknown:
        raise Failure(f"the patch record uses {len(unknown)} spare(s) that the layout does not hold: "
                      f"{', '.join(unknown[:8])}")
    lines = [f"New cells of {path}, in groups whose places lie within {reach:.0f} um of each other"]
    for number, group in enumerate(groups_of(cells, reach), 1):
        places = sorted({cell["place"] for cell in group})
        middle = (statistics.median(p[0] for p in places), statistics.median(p[1] for p in places))
        within = [name for name, (_, _, at) in spares.items() if any(distance(at, p) <= reach for p in places)]
        clusters = sorted({spares[name][0] for name in within})
        used = sorted({cell["spare"] for cell in group})
        lines.append("")
        lines.append(f"Group {number}: {len({cell['cell'] for cell in group})} new cells around "
                     f"({middle[0]:.1f}, {middle[1]:.1f}), clusters within reach: "
                     f"{', '.join('spare_' + index for index in clusters) or 'none'}")
        needed = collections.Counter()
        for cell in {cell["cell"]: cell for cell in group}.values():
            needed[cell["function"]] += 1
        lines.append(f"  {'kind':8s} {'needed':>6s} {'there':>6s} {'used':>6s}  used as")
        for kind in KINDS:
            if kind == "tie":
                continue
            there = sum(1 for name in within if spares[name][1] == kind)
            taken = [cell for cell in group if spares[cell["spare"]][1] == kind]
            wanted = sum(count for function, count in needed.items() if kind in FUNCTION_KINDS[function][:1])
            if not (there or taken or wanted):
                continue
            roles = collections.Counter(cell["function"] for cell in taken)
            lines.append(f"  {kind:8s} {wanted:6d} {there:6d} {len(taken):6d}  "
                         + ", ".join(f"{function} {count}" for function, count in sorted(roles.items())))
        short = [f"{function} {count} against {sum(1 for n in within if spares[n][1] in FUNCTION_KINDS[function])}"
                 for function, count in sorted(needed.items())
                 if count > sum(1 for n in within if spares[n][1] in FUNCTION_KINDS[function])]
        stand_ins = sum(1 for cell in group if cell["note"])
        lines.append(f"  short of their own kind: {', '.join(short) or 'none'}; {stand_ins} spares stand in or "
                     f"chain, {len(used)} used of {len(within)} within reach")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    parser.add_argument("--reach", type=float, default=REACH)
    parser.add_argument("--patch-record", help="the ECO patch step's record (patch.rst) on this layout")
    parser.add_argument("--output", required=True, help="report")
    arguments = parser.parse_args()

    try:
        lines = survey(arguments)
        verdict = "spare density: done"
    except Failure as failure:
        lines = [f"Spare density of {arguments.def_file}", "", f"FAIL {failure}"]
        verdict = "spare density: FAIL"
    lines.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict.endswith("done") else 1)


if __name__ == "__main__":
    main()
