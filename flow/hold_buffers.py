#!/usr/bin/env python3
"""Hold buffers of a signed-off layout by the pins that they feed, and hold slack of the flow's last step against sign-off."""

import argparse
import collections
import os
import re
import sys

from check_floorplan import read_lef
from power_breakdown import CLOCK_GATE, REGISTER, Design, assign_units, mw, percent, read_power, table

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SCAN_CHAINS = 16
PERCENTILES = (1, 5, 50, 95, 99)
NEAR_LIMIT_PS = 30.0
LISTED = 10
WORST_SETUP_PATHS = 10
HOP_LENGTHS = (5, 10, 20, 40)


def read_placements(path, masters):
    """Centre of every placed standard cell and macro of a DEF, in um."""
    centres = {}
    with open(path) as handle:
        units = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                break
        if units is None:
            sys.exit(f"hold buffers: no COMPONENTS or UNITS in {path}")
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
            if not match or words[2] not in masters:
                continue
            master = masters[words[2]]
            centres[words[1].replace("\\", "")] = (int(match.group(2)) / units + master["width"] / 2,
                                                  int(match.group(3)) / units + master["height"] / 2)
    if not centres:
        sys.exit(f"hold buffers: no placed component in {path}")
    return centres


def area_of(design, name):
    master = design.masters[design.master(name)]
    return master["width"] * master["height"]


def ends_of(design, net):
    """Pins and output ports that a net reaches through buffers and inverters."""
    found, queue, seen = [], [net], set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.ports.get(current) == "output":
            found.append(("port", current))
        for name, pin in design.loads.get(current, []):
            master = design.master(name)
            output = design.pin_net(name, "Y")
            if PASS_THROUGH.match(master) and output and pin == "A":
                queue.append(output)
            else:
                found.append((name, pin))
    return found


def end_class(design, end):
    name, pin = end
    if name == "port":
        return "output ports"
    master = design.master(name)
    if design.is_macro(name):
        return "macro pins"
    if REGISTER.match(master):
        return "scan-in pins (SI)" if pin == "SI" else f"register {pin} pins"
    if CLOCK_GATE.match(master):
        return f"clock gate {pin} pins"
    return "logic inputs"


def scan_source(design, name):
    """Driver of a scan flop's SI pin behind buffers and inverters, and the hold buffers passed on the way."""
    net = design.pin_net(name, "SI")
    passed = []
    while net is not None:
        if design.ports.get(net) == "input":
            return ("port", net), passed
        driver = design.driver.get(net)
        if driver is None:
            return None, passed
        cell, pin = driver
        if PASS_THROUGH.match(design.master(cell)):
            if cell.startswith("hold"):
                passed.append(cell)
            net = design.pin_net(cell, "A")
        else:
            return driver, passed
    return None, passed


def percentile(values, share):
    if len(values) == 1:
        return values[0]
    position = share / 100 * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def spread(values):
    ordered = sorted(values)
    return [len(ordered), f"{ordered[0]:+.1f}", *(f"{percentile(ordered, share):+.1f}" for share in PERCENTILES),
            f"{ordered[-1]:+.1f}", f"{sum(ordered) / len(ordered):+.2f}"]


def read_flow_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                sys.exit(f"hold buffers: {path}:{number}: unparsed line")
            slacks[(words[0], words[2].replace("\\", ""))] = float(words[1])
    if not slacks:
        sys.exit(f"hold buffers: no slack in {path}")
    return slacks


def read_signoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\tmin\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                sys.exit(f"hold buffers: {path}:{number}: unparsed line")
            slacks[(words[2], words[5])] = 1000 * float(words[4])
    if not slacks:
        sys.exit(f"hold buffers: no hold slack in {path}")
    return slacks


def read_paths(path):
    """Paths of a timing report: slack, endpoint and the instances of the data path."""
    paths = []
    with open(path) as handle:
        current = None
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "end": None, "cells": [], "slack": None, "data": False}
                paths.append(current)
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif "data arrival time" in line:
                current["data"] = None
            elif line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
                current["slack"] = float(line.split()[0])
            elif current["data"] is not None:
                match = re.search(r"\s([^\s/]+)/\S+ \(([^)]+)\)$", line.rstrip())
                if match:
                    current["cells"].append(match.group(1))
    for found in paths:
        if found["end"] is None or found["slack"] is None:
            sys.exit(f"hold buffers: unparsed path from {found['start']} in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the release (final.v, final.def)")
    parser.add_argument("--signoff", required=True, help="output folder of the release's sign-off run")
    parser.add_argument("--flow-slacks", required=True, help="folder with the flow's hold_ff.tsv and hold_ss.tsv")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--output", required=True)
    parser.add_argument("--hops", required=True, help="table of every scan hop, written for reference")
    arguments = parser.parse_args()

    inputs = {
        "netlist": os.path.join(arguments.build, "final.v"),
        "layout": os.path.join(arguments.build, "final.def"),
        "power": os.path.join(arguments.signoff, "power", "instances.tsv"),
        "setup": os.path.join(arguments.signoff, "timing", "func", "SS", "setup.rpt"),
    }
    corners = {"ff": "FF", "ss": "SS"}
    for flow, signoff in corners.items():
        inputs[f"flow {flow}"] = os.path.join(arguments.flow_slacks, f"hold_{flow}.tsv")
        inputs[f"signoff {signoff}"] = os.path.join(arguments.signoff, "timing", "func", signoff, "sta.tsv")
    for path in [*inputs.values(), *arguments.lef]:
        if not os.path.isfile(path):
            sys.exit(f"hold buffers: missing file {path}")

    masters = read_lef(arguments.lef)
    design = Design(inputs["netlist"], masters)
    units = assign_units(design)
    power = read_power(inputs["power"])
    centres = read_placements(inputs["layout"], masters)
    holds = sorted(name for name in design.instances if name.startswith("hold") and design.is_standard(name))
    text = [f"Hold buffers and hold slack\nbuild {arguments.build}\nsign-off run {arguments.signoff}\n"
            f"flow's hold slacks {arguments.flow_slacks}\n\n"]

    # Each hold buffer by the pins at the end of its buffer chain
    classes = collections.defaultdict(list)
    by_unit = collections.defaultdict(list)
    for name in holds:
        ends = ends_of(design, design.pin_net(name, "Y"))
        kinds = sorted({end_class(design, end) for end in ends}) or ["no load"]
        kind = kinds[0] if len(kinds) == 1 else "mixed: " + ", ".join(kinds)
        classes[kind].append(name)
        if kind in ("register D pins", "logic inputs", "macro pins"):
            by_unit[(kind, units.get(name))].append(name)

    def summary(label, names):
        return [label, len(names), f"{sum(area_of(design, name) for name in names):.1f}",
                mw(sum(power[name][4] for name in names)),
                ", ".join(f"{master.split('_')[0]} {count}" for master, count in
                          collections.Counter(design.master(name) for name in names).most_common(4))]

    rows = [summary(kind, names) for kind, names in sorted(classes.items(), key=lambda item: -len(item[1]))]
    rows.append(summary("all", holds))
    text.append(table("Hold buffers by the pins that they feed, through buffers and inverters",
                      ["class", "buffers", "area um2", "TT mW", "cells"], rows))
    rows = [summary(f"{kind}, {unit}", names) for (kind, unit), names in
            sorted(by_unit.items(), key=lambda item: (item[0][0], -len(item[1])))]
    text.append(table("Hold buffers on data and macro pins by RTL unit", ["class, unit", "buffers", "area um2",
                                                                            "TT mW", "cells"], rows,
                      "A buffer takes the unit of the nearest register or macro that it feeds."))

    # Scan hops: launch and capture flop of each SI pin, and the chains from scan_in
    hops = {}
    for name in design.instances:
        if REGISTER.match(design.master(name)) and design.pin_net(name, "SI"):
            source, passed = scan_source(design, name)
            if source is None:
                sys.exit(f"hold buffers: no flop or port drives the SI pin of {name}")
            launch = source[1] if source[0] == "port" else source[0]
            hops[name] = (launch, passed)
    following = {launch: capture for capture, (launch, _) in hops.items()}
    chain_of, position = {}, {}
    for number in range(SCAN_CHAINS):
        current, index = f"scan_in[{number}]", 0
        while current in following:
            current = following[current]
            chain_of[current], position[current] = number, index
            index += 1
    unchained = sorted(set(hops) - set(chain_of))
    if unchained:
        sys.exit(f"hold buffers: {len(unchained)} scan flops lie in no chain from scan_in, such as {unchained[0]}")

    clock = {name: design.clock_path(name) for name in hops}

    def length(first, second):
        if first not in centres or second not in centres:
            return None
        return abs(centres[first][0] - centres[second][0]) + abs(centres[first][1] - centres[second][1])

    records = []
    for capture, (launch, passed) in hops.items():
        launch_leaf = clock[launch][1] if launch in clock else None
        records.append({
            "chain": chain_of[capture], "index": position[capture], "launch": launch, "capture": capture,
            "buffers": passed, "launch_leaf": launch_leaf, "capture_leaf": clock[capture][1],
            "same": launch_leaf == clock[capture][1], "port": launch not in clock,
            "gated": bool(clock[capture][0]) or (launch in clock and bool(clock[launch][0])),
            "length": length(launch, capture)})
    rows = []
    for number in range(SCAN_CHAINS):
        chain = [record for record in records if record["chain"] == number]
        held = [record for record in chain if record["buffers"]]
        names = [buffer for record in held for buffer in record["buffers"]]
        rows.append([number, len(chain), len(held), len(names), f"{sum(area_of(design, name) for name in names):.1f}",
                     mw(sum(power[name][4] for name in names)),
                     sum(1 for record in held if record["same"]), sum(1 for record in held if not record["same"])])
    held = [record for record in records if record["buffers"]]
    names = [buffer for record in held for buffer in record["buffers"]]
    rows.append(["all", len(records), len(held), len(names), f"{sum(area_of(design, name) for name in names):.1f}",
                 mw(sum(power[name][4] for name in names)), sum(1 for record in held if record["same"]),
                 sum(1 for record in held if not record["same"])])
    text.append(table("Scan hops by chain (a hop is a launch flop's QN, or scan_in, to the next flop's SI)",
                      ["chain", "hops", "hops with hold buffers", "buffers", "area um2", "TT mW", "same leaf",
                       "other leaf"], rows,
                      "Leaf: the clkbuf_leaf buffer above each flop's CLK pin, through any clock gate. Counts of "
                      "the hops that carry hold buffers."))

    def bucket(record):
        if record["port"] or record["length"] is None:
            return (2, 0, "from a scan_in port")
        leaf = "same leaf" if record["same"] else "other leaf"
        low = 0
        for high in HOP_LENGTHS:
            if record["length"] < high:
                return (0 if record["same"] else 1, high, f"{leaf}, {low} to {high} um")
            low = high
        return (0 if record["same"] else 1, float("inf"), f"{leaf}, {low} um and over")

    groups = collections.defaultdict(list)
    for record in records:
        groups[bucket(record)].append(record)
    rows = []
    for (_, _, label), group in sorted(groups.items()):
        with_buffers = [record for record in group if record["buffers"]]
        count = sum(len(record["buffers"]) for record in group)
        rows.append([label, len(group), len(with_buffers), percent(len(with_buffers), len(group)), count,
                     f"{count / len(with_buffers):.2f}" if with_buffers else "-",
                     sum(1 for record in with_buffers if record["gated"])])
    text.append(table("Scan hops by clock leaf and hop length (centre to centre, Manhattan, final.def)",
                      ["hops", "all", "with hold buffers", "%", "buffers", "buffers a hop", "gated"], rows,
                      "Gated: launch or capture flop behind a clock gate."))

    # Sign-off hold slack at the capture flop's SI pin, by the hold buffers that its hop carries
    fast = read_signoff_slacks(inputs["signoff FF"])
    slow = read_signoff_slacks(inputs["signoff SS"])
    for record in records:
        key = ("hold", f"{record['capture']}/SI")
        record["fast"], record["slow"] = fast.get(key), slow.get(key)
    missing = [record["capture"] for record in records if record["fast"] is None or record["slow"] is None]
    if missing:
        sys.exit(f"hold buffers: sign-off has no hold slack at {len(missing)} SI pins, such as {missing[0]}/SI")
    counts = collections.defaultdict(list)
    for record in records:
        counts[(len(record["buffers"]), "same leaf" if record["same"] else "other leaf")].append(record)
    rows = []
    for (count, leaf), group in sorted(counts.items()):
        fast_slacks = sorted(record["fast"] for record in group)
        slow_slacks = sorted(record["slow"] for record in group)
        rows.append([count, leaf, len(group), f"{fast_slacks[0]:.1f}", f"{percentile(fast_slacks, 50):.1f}",
                     f"{fast_slacks[-1]:.1f}", f"{slow_slacks[0]:.1f}", f"{percentile(slow_slacks, 50):.1f}"])
    text.append(table("Sign-off hold slack at the SI pins (ps) by the hold buffers on the hop",
                      ["buffers", "leaf", "hops", "FF min", "FF p50", "FF max", "SS min", "SS p50"], rows,
                      "Hops from a scan_in port count as other leaf."))
    with open(arguments.hops, "w") as handle:
        handle.write("chain\thop\tlaunch\tcapture\tbuffers\tlaunch_leaf\tcapture_leaf\tsame_leaf\tlength_um"
                     "\tsignoff_ff_ps\tsignoff_ss_ps\tbuffer_names\n")
        for record in sorted(records, key=lambda item: (item["chain"], item["index"])):
            handle.write("\t".join(str(value) for value in [
                record["chain"], record["index"], record["launch"], record["capture"], len(record["buffers"]),
                record["launch_leaf"] or "-", record["capture_leaf"] or "-", "yes" if record["same"] else "no",
                f"{record['length']:.2f}" if record["length"] is not None else "-", f"{record['fast']:.1f}",
                f"{record['slow']:.1f}", " ".join(record["buffers"]) or "-"]) + "\n")

    # Hold buffers on the worst setup paths at the slow corner
    paths = sorted(read_paths(inputs["setup"]), key=lambda item: item["slack"])
    rows = []
    for found in paths[:WORST_SETUP_PATHS]:
        on_path = [cell for cell in found["cells"] if cell.startswith("hold")]
        rows.append([found["start"], found["end"], f"{1000 * found['slack']:.1f}", len(found["cells"]), len(on_path),
                     " ".join(on_path) or "-"])
    text.append(table(
        f"Hold buffers on the {WORST_SETUP_PATHS} worst of the {len(paths)} setup paths in sign-off's func SS report",
        ["startpoint", "endpoint", "slack ps", "cells", "hold buffers", "names"], rows))

    # Hold slack of the flow's last step against sign-off, endpoint by endpoint
    for flow, signoff in corners.items():
        mine = read_flow_slacks(inputs[f"flow {flow}"])
        theirs = read_signoff_slacks(inputs[f"signoff {signoff}"])
        common = sorted(set(mine) & set(theirs))
        if not common:
            sys.exit(f"hold buffers: no endpoint of the flow's {flow} slacks is in sign-off's {signoff} ones")
        difference = {key: mine[key] - theirs[key] for key in common}
        kinds = collections.defaultdict(list)
        for key in common:
            role, endpoint = key
            if role.startswith("output"):
                kind = "output ports"
            else:
                name, _, pin = endpoint.rpartition("/")
                kind = end_class(design, (name, pin)) if name in design.instances else "other"
            kinds[kind].append(difference[key])
            if theirs[key] < NEAR_LIMIT_PS:
                kinds[f"sign-off slack under {NEAR_LIMIT_PS:.0f} ps"].append(difference[key])
        header = ["endpoints", "n", "min", *(f"p{share}" for share in PERCENTILES), "max", "mean"]
        rows = [["all", *spread(list(difference.values()))]]
        rows += [[kind, *spread(values)] for kind, values in sorted(kinds.items())]
        note = (f"{len(common)} endpoints in both, {len(set(mine) - set(theirs))} only in the flow's, "
                f"{len(set(theirs) - set(mine))} only in sign-off's. Worst hold slack: flow {min(mine.values()):.1f} "
                f"ps, sign-off {min(theirs.values()):.1f} ps.")
        text.append(table(f"Hold slack at {signoff}, flow's last step minus sign-off (ps): positive where the flow "
                          f"is the more optimistic", header, rows, note))
        rows = [[key[1], key[0], f"{mine[key]:.1f}", f"{theirs[key]:.1f}", f"{difference[key]:+.1f}"]
                for key in sorted(common, key=lambda key: -difference[key])[:LISTED]]
        text.append(table(f"Endpoints where the flow is the most optimistic at {signoff}",
                          ["endpoint", "check", "flow ps", "sign-off ps", "difference"], rows))
        rows = [[key[1], key[0], f"{mine[key]:.1f}", f"{theirs[key]:.1f}", f"{difference[key]:+.1f}"]
                for key in sorted(common, key=lambda key: difference[key])[:LISTED]]
        text.append(table(f"Endpoints where the flow is the most pessimistic at {signoff}",
                          ["endpoint", "check", "flow ps", "sign-off ps", "difference"], rows))
        rows = [[key[1], key[0], f"{mine[key]:.1f}", f"{theirs[key]:.1f}", f"{difference[key]:+.1f}"]
                for key in sorted(common, key=lambda key: theirs[key])[:LISTED]]
        text.append(table(f"Endpoints with the least sign-off hold slack at {signoff}",
                          ["endpoint", "check", "flow ps", "sign-off ps", "difference"], rows))

    with open(arguments.output, "w") as handle:
        handle.write("".join(text))
    print(f"hold buffers: {arguments.output}")


if __name__ == "__main__":
    main()
