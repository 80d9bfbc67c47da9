#!/usr/bin/env python3
"""Mend step of a metal-only ECO: spare buffers on long or slow touched nets and spare delay cells in front of
patched pins short of hold, laid out again from the base with the whole edit list until the timing is clean."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time

from eco_patch import OUTPUT_PIN, Graph, distance, read_def, read_lef_sizes, read_liberty, read_spares, table

# Spares that take a splice, best first, with the spare pins that the net drives. The delay spares are kept
# for hold, so they never stand in for a buffer here.
BUFFER_WAYS = [("buf", ["A"]), ("ao22", ["A1", "A2"])]
DELAY_WAYS = [("delay", ["A"]), ("buf", ["A"])]
INPUT_PIN = {"buf": "A", "delay": "A"}


class MendError(Exception):
    pass


def log(message):
    print(f"eco mend: {message}", flush=True)


def read_edits(path):
    lines = [line.split() for line in open(path) if line.strip()]
    return [line for line in lines if line[0] != "reroute"], sorted({line[1] for line in lines if line[0] == "reroute"})


def write_edits(path, edits, reroutes):
    with open(path, "w") as handle:
        for edit in edits:
            handle.write(" ".join(edit) + "\n")
        for net in sorted(set(reroutes)):
            handle.write(f"reroute {net}\n")


def read_routes(path, wanted, units):
    """Wire segments of the wanted nets in a routed DEF, as pairs of points in um."""
    routes = {net: [] for net in wanted}
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not section:
                section = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1]
                net = name if name in routes else None
                last = None
                wiring = False
            if net is None:
                continue
            words = stripped.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    last = None
                    wiring = True
                elif word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                    wiring = False
                elif word == "RECT":
                    index = words.index(")", index)
                elif word == "(" and wiring:
                    x, y = words[index + 1], words[index + 2]
                    x = last[0] if x == "*" else float(x) / units
                    y = last[1] if y == "*" else float(y) / units
                    if last is not None and (x, y) != last:
                        routes[net].append((last, (x, y)))
                    last = (x, y)
                    index = words.index(")", index)
                index += 1
    return routes


def distance_to_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x = min(max(point[0], min(x1, x2)), max(x1, x2))
    y = min(max(point[1], min(y1, y2)), max(y1, y2))
    return abs(point[0] - x) + abs(point[1] - y)


def half_perimeter(points):
    if not points:
        return 0.0
    return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)


def read_session(path):
    """Failures and hints of one timing session of the mend."""
    text = open(path, errors="replace").read()
    if not re.search(r"^timing: \S+ \S+ session done", text, re.M):
        raise MendError(f"timing session {path} did not finish")
    found = {"slew": [], "setup": [], "hold": {}, "failures": [], "margin": None, "worst_slew": None, "wns": {}}
    for line in text.splitlines():
        match = re.match(r"timing: FAILED (\S+) (\S+) (.*)$", line)
        if match:
            found["failures"].append((match.group(1), match.group(2), match.group(3)))
            net = re.match(r"max (slew|capacitance) (\S+) against (\S+) at (\S+) on net (\S+)$", match.group(3))
            if net:
                found["slew"].append((net.group(5), net.group(1), float(net.group(2)), float(net.group(3)), net.group(4)))
            continue
        match = re.match(r"timing: (\S+) (\S+) setup path to (\S+) slack (\S+) nets (.*)$", line)
        if match:
            found["setup"].append((match.group(3), float(match.group(4)), match.group(5).split()))
            continue
        match = re.match(r"timing: (\S+) (\S+) hold path through (\S+) to (\S+) slack (\S+)$", line)
        if match:
            found["hold"][match.group(3)] = (match.group(4), float(match.group(5)))
            continue
        match = re.match(r"timing: (\S+) (\S+) hold margin at patched pins (\S+) ps", line)
        if match:
            found["margin"] = float(match.group(3))
            continue
        match = re.match(r"timing: (\S+) (\S+) worst slew of touched nets (\S+) ps at (\S+) on net (\S+)$", line)
        if match:
            found["worst_slew"] = (float(match.group(3)), match.group(4), match.group(5))
            continue
        match = re.match(r"timing: (\S+) (\S+) (setup|hold) wns (\S+)", line)
        if match:
            found["wns"][match.group(3)] = float(match.group(4))
    return found


def reasons_text(reasons):
    """Reasons with the sessions that gave each, as '... (func_ss, shift_ss)'."""
    grouped = {}
    for reason in reasons:
        match = re.match(r"(.*) \((\w+_\w+)\)$", reason)
        text, session = (match.group(1), match.group(2)) if match else (reason, None)
        grouped.setdefault(text, [])
        if session:
            grouped[text].append(session)
    return "; ".join(f"{text} ({', '.join(sessions)})" if sessions else text for text, sessions in grouped.items())


def layout_name(layout, name):
    """A cell's name as the DEF spells it, from the timer's spelling."""
    if name in layout.instances:
        return name
    escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
    if escaped in layout.instances:
        return escaped
    raise MendError(f"cell {name} is not in the layout")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch-edits", required=True, help="edit list of the patch step")
    parser.add_argument("--patch-pins", required=True, help="pins that the patch step connects")
    parser.add_argument("--edits", required=True, help="whole edit list, rewritten each round for the layout step")
    parser.add_argument("--pins", required=True, help="patched pins with the mend's own, for timing")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the layout step writes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--folder", required=True, help="folder of the rounds' timing and DEF copies")
    parser.add_argument("--record", help="record of the mend (reStructuredText)")
    parser.add_argument("--layout", help="command that lays out the edit list from the base")
    parser.add_argument("--timing", help="command that times the layout into {folder}")
    parser.add_argument("--rounds", type=int, default=3, help="layouts after the first that the mend may ask for")
    parser.add_argument("--review", help="a round folder to judge again, without layout or timing, and no round left")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance from a spare to its net or pin, um")
    parser.add_argument("--wire-bound", type=float, default=100.0,
                        help="a new net whose pins span more than this half-perimeter gets a buffer, um")
    parser.add_argument("--hold-margin", type=float, help="hold margin at the patched pins, in place of the timing's")
    parser.add_argument("--delay-step", type=float, default=15.0,
                        help="hold that one delay cell is taken to add at FF, ps")
    parser.add_argument("--delay-chain", type=int, default=4, help="most delay cells in front of one pin")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except MendError as error:
        print(f"eco mend: FAILED: {error}")
        sys.exit(1)


class Mend:
    def __init__(self, arguments):
        self.arguments = arguments
        self.patch_edits, self.patch_reroutes = read_edits(arguments.patch_edits)
        self.patch_pins = [line.strip() for line in open(arguments.patch_pins) if line.strip()]
        self.edits = []
        self.reroutes = []
        self.pins = []
        self.serial = 0
        self.buffers = []
        self.delays = []
        self.rounds = []
        self.chains = {}
        self.cells = read_liberty(arguments.liberty)
        self.sizes = read_lef_sizes(arguments.lef)

    def write(self):
        write_edits(self.arguments.edits, self.patch_edits + self.edits, self.patch_reroutes + self.reroutes)
        with open(self.arguments.pins, "w") as handle:
            handle.write("\n".join(self.patch_pins + self.pins) + "\n")

    def all_edits(self):
        return self.patch_edits + self.edits

    def new_net(self):
        self.serial += 1
        name = f"eco_mend_{self.serial}"
        self.edits.append(["net", name])
        self.reroutes.append(name)
        return name

    def connected_loads(self, net):
        """Pins that the edits put on a net, its driver aside."""
        loads = []
        for edit in self.all_edits():
            if edit[0] == "connect" and edit[3] == net and edit[2] not in (OUTPUT_PIN, "QN"):
                loads.append((edit[1], edit[2]))
        final = {}
        for edit in self.all_edits():
            if edit[0] == "connect":
                final[(edit[1], edit[2])] = edit[3]
        return [load for load in dict.fromkeys(loads) if final.get(load) == net]

    # One round: read the layout and timing, and add the edits that mend what they show
    def review(self, folder, round_number, rounds_left):
        arguments = self.arguments
        sessions = {}
        for name in sorted(os.listdir(folder)):
            if name.endswith(".log"):
                sessions[name[:-4]] = read_session(os.path.join(folder, name))
        if not sessions:
            raise MendError(f"no timing sessions in {folder}")
        margin = arguments.hold_margin
        if margin is None:
            margins = {found["margin"] for found in sessions.values() if found["margin"] is not None}
            if len(margins) != 1:
                raise MendError(f"the timing sessions in {folder} give no single hold margin")
            margin = margins.pop()
        touched = {edit[1] for edit in self.all_edits() if edit[0] == "net"} | set(self.patch_reroutes + self.reroutes)
        new_nets = {edit[1] for edit in self.all_edits() if edit[0] == "net"}

        # What needs mending, from every session
        splits = {}
        delays = {}
        unmendable = []
        for session, found in sorted(sessions.items()):
            for net, check, value, limit, pin in found["slew"]:
                splits.setdefault(net, []).append(f"{check} {value:.1f} against {limit:.1f} at {pin} ({session})")
            for endpoint, slack, nets in found["setup"]:
                candidates = [net for net in nets if net in touched]
                if not candidates:
                    unmendable.append(f"setup slack {slack:.1f} ps at {endpoint} ({session}) on no touched net")
                    continue
                splits.setdefault(("setup", endpoint, tuple(candidates)), []).append(
                    f"setup {slack:.1f} ps at {endpoint} ({session})")
            for pin, (load, slack) in found["hold"].items():
                if slack < margin and (pin not in delays or slack < delays[pin][1]):
                    delays[pin] = (load, slack, session)
            for mode, corner, failure in found["failures"]:
                if re.match(r"max (slew|capacitance) ", failure) or re.match(r"setup slack ", failure):
                    continue
                if re.match(r"hold slack \S+ ps at patched pin ", failure):
                    continue
                match = re.match(r"hold slack (\S+) ps at (\S+), under", failure)
                if match and any(load == match.group(2) or pin == match.group(2)
                                 for pin, (load, slack, _) in delays.items()):
                    continue
                unmendable.append(f"{failure} ({mode} {corner})")
        for name in sessions:
            worst = sessions[name]["worst_slew"]
            if worst:
                log(f"round {round_number} {name}: worst slew of touched nets {worst[0]:.1f} ps at {worst[1]} "
                    f"on net {worst[2]}")

        # The round's layout: places, connections, free spares and the routes of the nets to split
        layout = read_def(os.path.join(folder, "final.def"), self.sizes)
        graph = Graph(layout.instances, self.cells, [], [], {})
        spares, free, low_nets = read_spares(layout)
        position = lambda name: (layout.instances[name]["x"], layout.instances[name]["y"])
        lengths = {}
        for net in new_nets:
            points = [position(name) for name, pin in layout.nets.get(net, []) if name in layout.instances]
            lengths[net] = half_perimeter(points)
            # The bound prevents, on the patch's own nets as first laid out; later splits answer to the timing
            if round_number <= 1 and lengths[net] > arguments.wire_bound:
                splits.setdefault(net, []).append(
                    f"half-perimeter {lengths[net]:.1f} um over the bound of {arguments.wire_bound:.0f} um")
        for key in list(splits):
            if isinstance(key, tuple):
                reasons = splits.pop(key)
                for net in key[2]:
                    if net not in lengths:
                        points = [position(name) for name, pin in layout.nets.get(net, []) if name in layout.instances]
                        lengths[net] = half_perimeter(points)
                net = max(key[2], key=lambda item: lengths[item])
                splits.setdefault(net, []).extend(reasons)

        summary = {"round": round_number, "splits": len(splits), "delays": len(delays),
                   "wns": {name: found["wns"] for name, found in sessions.items()},
                   "worst_slew": max((found["worst_slew"] for found in sessions.values() if found["worst_slew"]),
                                     default=None)}
        self.rounds.append(summary)
        if unmendable:
            raise MendError("; ".join(unmendable))
        for pin, (load, slack, session) in sorted(delays.items()):
            count = max(1, math.ceil((margin - slack) / arguments.delay_step))
            used = self.chains.get(pin, 0)
            if used + count > arguments.delay_chain:
                raise MendError(f"patched pin {pin}: hold {slack:.1f} ps against {margin:.1f} ps ({session}) needs "
                                f"{count} more delay cells at {arguments.delay_step:.0f} ps each, beyond the "
                                f"{arguments.delay_chain} allowed in front of one pin ({used} there)")
        if not splits and not delays:
            return False
        if rounds_left <= 0:
            names = [f"net {net} ({reasons_text(reasons)})" for net, reasons in sorted(splits.items())]
            names += [f"patched pin {pin} (hold {slack:.1f} ps against {margin:.1f} ps, {session})"
                      for pin, (load, slack, session) in sorted(delays.items())]
            raise MendError(f"still violating after round {round_number}, with no round left: " + ", ".join(names))

        routes = read_routes(os.path.join(folder, "final.def"), set(splits), layout.units)
        taken = set()
        for net, reasons in sorted(splits.items()):
            self.split(net, reasons, layout, graph, spares, free, low_nets, routes[net], taken, round_number)
        for pin, (load, slack, session) in sorted(delays.items()):
            self.delay(pin, load, slack, margin, session, layout, graph, spares, free, low_nets, taken, round_number)
        return True

    # A spare buffer spliced into a net: it drives the loads nearer to it than to the net's driver
    def split(self, net, reasons, layout, graph, spares, free, low_nets, route, taken, round_number):
        arguments = self.arguments
        driver = graph.driver.get(net)
        if driver is None:
            raise MendError(f"net {net} ({reasons_text(reasons)}) has no driver in the layout")
        place = lambda name: (layout.instances[name]["x"], layout.instances[name]["y"])
        start = place(driver[0])
        movable = self.connected_loads(net) if not net.startswith("eco_") else [
            (name, pin) for name, pin in layout.nets[net] if (name, pin) != driver and name in layout.instances]
        fixed = [(name, pin) for name, pin in layout.nets[net]
                 if (name, pin) != driver and (name, pin) not in movable and name in layout.instances]
        if not movable:
            raise MendError(f"net {net} ({reasons_text(reasons)}) has no load that the ECO connected")
        if not route:
            route = [(start, place(name)) for name, pin in movable]
        best = None
        for rank, (kind, pins) in enumerate(BUFFER_WAYS):
            for spare_name, spare in free.items():
                if spare["kind"] != kind or spare_name in taken:
                    continue
                here = (spare["x"], spare["y"])
                off_route = min(distance_to_segment(here, segment) for segment in route)
                if off_route > arguments.reach:
                    continue
                moved = [load for load in movable if distance(here, place(load[0])) < distance(start, place(load[0]))]
                if not moved:
                    continue
                kept = [load for load in movable + fixed if load not in moved]
                upstream = half_perimeter([start, here] + [place(name) for name, pin in kept])
                downstream = half_perimeter([here] + [place(name) for name, pin in moved])
                score = (rank, max(upstream, downstream) + off_route)
                if best is None or score < best[0]:
                    best = (score, spare_name, moved, upstream, downstream, off_route)
        if best is None:
            raise MendError(f"net {net} ({reasons_text(reasons)}): no free spare buffer within {arguments.reach:.0f} um "
                            "of its route that would take any of its loads")
        score, spare_name, moved, upstream, downstream, off_route = best
        taken.add(spare_name)
        spare = spares[spare_name]
        output = self.new_net()
        for pin in dict(BUFFER_WAYS)[spare["kind"]]:
            self.edits.append(["connect", spare_name, pin, net])
        self.edits.append(["connect", spare_name, OUTPUT_PIN, output])
        for name, pin in moved:
            self.edits.append(["connect", name, pin, output])
        self.reroutes += [net, low_nets[spare["cluster"]]]
        self.pins.append(f"{spare_name}/{OUTPUT_PIN}")
        here = (spare["x"], spare["y"])
        self.buffers.append([spare_name, spare["kind"], net, output, str(len(moved)), f"{distance(start, here):.1f}",
                             f"{off_route:.1f}", f"{upstream:.1f} / {downstream:.1f}", str(round_number),
                             reasons_text(reasons)])
        log(f"round {round_number}: {spare_name} splits net {net} at {distance(start, here):.1f} um from its driver "
            f"({off_route:.1f} um off its route), {len(moved)} loads on {output}; {reasons_text(reasons)}")

    # Spare delay cells in front of the load that the worst hold path through a patched pin reaches
    def delay(self, pin, load, slack, margin, session, layout, graph, spares, free, low_nets, taken, round_number):
        arguments = self.arguments
        count = max(1, math.ceil((margin - slack) / arguments.delay_step))
        used = self.chains.get(pin, 0)
        name, load_pin = load.rsplit("/", 1)
        name = layout_name(layout, name)
        net = layout.instances[name]["pins"].get(load_pin)
        here = (layout.instances[name]["x"], layout.instances[name]["y"])
        chosen = []
        for kind, pins in DELAY_WAYS:
            near = sorted((distance(here, (spare["x"], spare["y"])), spare_name) for spare_name, spare in free.items()
                          if spare["kind"] == kind and spare_name not in taken)
            chosen += [(gap, spare_name) for gap, spare_name in near if gap <= arguments.reach]
        if len(chosen) < count:
            raise MendError(f"patched pin {pin}: hold {slack:.1f} ps against {margin:.1f} ps ({session}) needs "
                            f"{count} delay cells, and {len(chosen)} free within {arguments.reach:.0f} um of {load}")
        source = net
        for gap, spare_name in chosen[:count]:
            taken.add(spare_name)
            spare = spares[spare_name]
            output = self.new_net()
            self.edits.append(["connect", spare_name, INPUT_PIN[spare["kind"]], source])
            self.edits.append(["connect", spare_name, OUTPUT_PIN, output])
            self.reroutes += [source, low_nets[spare["cluster"]]]
            self.pins.append(f"{spare_name}/{OUTPUT_PIN}")
            self.delays.append([spare_name, spare["kind"], pin, load, f"{gap:.1f}", f"{slack:.1f}", session,
                                str(round_number)])
            log(f"round {round_number}: {spare_name} ({spare['kind']}) {gap:.1f} um from {load}, in front of it for "
                f"patched pin {pin} (hold {slack:.1f} ps against {margin:.1f} ps, {session})")
            source = output
        self.edits.append(["connect", name, load_pin, source])
        self.chains[pin] = used + count

    def record(self, path, result):
        lines = ["Mend", "~~~~", ""]
        rows = []
        for summary in self.rounds:
            worst = summary["worst_slew"]
            wns = summary["wns"]
            setup = min((values.get("setup", math.inf) for values in wns.values()), default=math.inf)
            hold = min((values.get("hold", math.inf) for values in wns.values()), default=math.inf)
            rows.append([str(summary["round"]), f"{setup:.1f}", f"{hold:.1f}",
                         f"{worst[0]:.1f} ({worst[2]})" if worst else "", str(summary["splits"]), str(summary["delays"])])
        lines += table(["Round", "Setup (ps)", "Hold (ps)", "Worst slew of touched nets (ps)", "Nets split",
                        "Pins delayed"], rows)
        lines += ["", result, "", "Buffers spliced", "~~~~~~~~~~~~~~~", ""]
        if self.buffers:
            lines += table(["Spare", "Kind", "Net", "New net", "Loads moved", "From driver (um)", "Off route (um)",
                            "Half-perimeter before / after (um)", "Round", "Reason"], self.buffers)
        else:
            lines += ["None."]
        lines += ["", "Delay cells", "~~~~~~~~~~~", ""]
        if self.delays:
            lines += table(["Spare", "Kind", "Patched pin", "In front of", "From the load (um)", "Hold before (ps)",
                            "Session", "Round"], self.delays)
        else:
            lines += ["None."]
        lines += [""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def run(arguments):
    started = time.time()
    mend = Mend(arguments)

    # Judge one round that already ran, with no round left, on the edit list that it laid out
    if arguments.review:
        if not os.path.exists(os.path.join(arguments.review, "edits.txt")):
            raise MendError(f"{arguments.review} holds no edit list")
        edits, reroutes = read_edits(os.path.join(arguments.review, "edits.txt"))
        if edits[:len(mend.patch_edits)] != mend.patch_edits:
            raise MendError(f"the edit list of {arguments.review} does not start with the patch's")
        mend.edits = edits[len(mend.patch_edits):]
        mend.reroutes = reroutes
        match = re.search(r"round_(\d+)/?$", arguments.review)
        mend.review(arguments.review, int(match.group(1)) if match else 1, 0)
        log(f"{arguments.review}: nothing to mend")
        return

    os.makedirs(arguments.folder, exist_ok=True)
    for round_number in range(1, arguments.rounds + 2):
        mend.write()
        folder = os.path.join(arguments.folder, f"round_{round_number}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for command in (arguments.layout, arguments.timing.format(folder=folder)):
            result = subprocess.run(command, shell=True)
            if result.returncode:
                raise MendError(f"round {round_number}: '{command}' failed with exit code {result.returncode}")
        shutil.copy(arguments.def_file, os.path.join(folder, "final.def"))
        shutil.copy(arguments.edits, os.path.join(folder, "edits.txt"))
        try:
            changed = mend.review(folder, round_number, arguments.rounds + 1 - round_number)
        except MendError as error:
            if arguments.record:
                mend.record(arguments.record, f"Failed in round {round_number}: {error}")
            raise
        if not changed:
            result = (f"Clean after round {round_number}: {len(mend.buffers)} buffers and {len(mend.delays)} delay "
                      f"cells spliced, {len(mend.edits)} edits added to the patch's {len(mend.patch_edits)}.")
            if arguments.record:
                mend.record(arguments.record, result)
            log(f"{result} ({time.time() - started:.0f} s)")
            return
        log(f"round {round_number}: {len(mend.edits)} edits of the mend so far, laid out again from the base")


if __name__ == "__main__":
    main()
