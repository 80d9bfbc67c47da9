#!/usr/bin/env python3
"""Changes of the block's port timing between two sets of timing models, by mode, corner and port group."""

import argparse
import fnmatch
import os
import re
import sys

MODELS = ("func_ss", "func_tt", "func_ff", "shift_ss", "shift_ff")
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}
TOKEN = re.compile(r'\s+|/\*.*?\*/|"[^"]*"|[(){}:;,]|[^\s(){}:;,"/]+|/(?!\*)', re.S)

# Port groups, first match wins
GROUPS = (
    ("clocks", ("*_clk",)),
    ("resets", ("*_rst_n",)),
    ("axi_ar*", ("axi_ar*",)),
    ("axi_r*", ("axi_r*",)),
    ("axi_aw*", ("axi_aw*",)),
    ("axi_w*", ("axi_w*",)),
    ("axi_b*", ("axi_b*",)),
    ("frame_*", ("frame_*",)),
    ("ring_in*", ("ring_in*",)),
    ("ring_out*", ("ring_out*",)),
    ("scan_in", ("scan_in",)),
    ("scan_out", ("scan_out",)),
    ("scan_en, scan_mode", ("scan_en", "scan_mode")),
)
OTHER_GROUP = "other"

# Kind of each timing type, and whether an arc's measure is the largest or the smallest value of its tables
KINDS = {
    "setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold", "removal_rising": "hold", "removal_falling": "hold",
    "rising_edge": "clock to output", "falling_edge": "clock to output",
    "min_clock_tree_path": "insertion, min", "max_clock_tree_path": "insertion, max",
}
EARLY_OUTPUT = "clock to output, early"
SMALLEST = {EARLY_OUTPUT, "insertion, min"}
TABLE_KINDS = ("setup", "hold", "clock to output", EARLY_OUTPUT, "other")
DELAY_TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}


class LibertyError(Exception):
    pass


def tokenize(path, text):
    text = re.sub(r"\\(?=\r?\n)", " ", text)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unreadable text: {text[position:position + 40].splitlines()[0]}")
        word = match.group()
        if not word.isspace() and not word.startswith("/*"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def parse(path, tokens):
    """Groups as dictionaries of their simple and complex attributes and their subgroups."""
    root = {"type": "file", "args": [], "simple": {}, "complex": {}, "groups": [], "line": 0}
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f"{path}: the file ends inside {stack[-1]['type']}")
        word, line = tokens[index]
        if expected is not None and word != expected:
            raise LibertyError(f"{path}:{line}: expected '{expected}', found '{word}'")
        index += 1
        return word, line

    while index < len(tokens):
        name, line = take()
        if name == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}:{line}: '}}' outside any group")
            stack.pop()
            continue
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            raise LibertyError(f"{path}:{line}: expected a name, found '{name}'")
        separator, _ = take()
        if separator == ":":
            value, _ = take()
            take(";")
            stack[-1]["simple"][name] = value.strip('"')
        elif separator == "(":
            args = []
            word, _ = take()
            while word != ")":
                args.append(word.strip('"'))
                word, _ = take()
                if word == ",":
                    word, _ = take()
            closing, closing_line = take()
            if closing == "{":
                group = {"type": name, "args": args, "simple": {}, "complex": {}, "groups": [], "line": line}
                stack[-1]["groups"].append(group)
                stack.append(group)
            elif closing == ";":
                stack[-1]["complex"].setdefault(name, []).append(args)
            else:
                raise LibertyError(f"{path}:{closing_line}: expected '{{' or ';' after {name}(...), found '{closing}'")
        else:
            raise LibertyError(f"{path}:{line}: expected ':' or '(' after {name}, found '{separator}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: the file ends inside {stack[-1]['type']}")
    return root


def numbers(path, group, text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise LibertyError(f"{path}:{group['line']}: not a list of numbers in {group['type']}: {text}") from None


def read_model(path, cell_name):
    """Pins in file order, each with its direction and its arcs, keyed by related pin, type and early or late."""
    if not os.path.isfile(path):
        raise LibertyError(f"missing file {path}")
    with open(path) as handle:
        root = parse(path, tokenize(path, handle.read()))
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1 or len(root["groups"]) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(root['groups'])} groups")
    library = libraries[0]
    unit = library["simple"].get("time_unit")
    if unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time_unit {unit} is not one of {', '.join(TIME_UNITS)}")
    scale = TIME_UNITS[unit]

    load_scale = None
    for args in library["complex"].get("capacitive_load_unit", []):
        if len(args) == 2 and args[1].lower() in LOAD_UNITS:
            load_scale = float(numbers(path, library, args[0])[0]) * LOAD_UNITS[args[1].lower()]
        else:
            raise LibertyError(f"{path}: capacitive_load_unit ({', '.join(args)}) is not in fF or pF")

    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            axes = tuple(tuple(numbers(path, group, args[0])) for key, values in sorted(group["complex"].items())
                         if key.startswith("index_") for args in values)
            variables = tuple(value for key, value in sorted(group["simple"].items()) if key.startswith("variable_"))
            templates[group["args"][0]] = (axes, variables)
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{path}: expected one cell {cell_name}, found {len(cells)}")

    pins = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            members = [(group, group["simple"].get("direction"))]
        elif group["type"] == "bus":
            members = [(member, member["simple"].get("direction", group["simple"].get("direction")))
                       for member in group["groups"] if member["type"] == "pin"]
        elif group["type"] in ("pg_pin", "leakage_power"):
            continue
        else:
            raise LibertyError(f"{path}:{group['line']}: unexpected group {group['type']} in cell {cell_name}")
        for pin, direction in members:
            name = pin["args"][0]
            if name in pins:
                raise LibertyError(f"{path}:{pin['line']}: pin {name} appears twice")
            limits = {}
            if "max_transition" in pin["simple"]:
                limits["max_transition"] = numbers(path, pin, pin["simple"]["max_transition"])[0] * scale
            if "max_capacitance" in pin["simple"]:
                if load_scale is None:
                    raise LibertyError(f"{path}:{pin['line']}: max_capacitance of {name} without a "
                                       "capacitive_load_unit")
                limits["max_capacitance"] = numbers(path, pin, pin["simple"]["max_capacitance"])[0] * load_scale
            pins[name] = {"direction": direction, "limits": limits,
                          "arcs": read_arcs(path, pin, templates, scale, load_scale)}
    if not pins:
        raise LibertyError(f"{path}: cell {cell_name} has no pins")
    return pins


def read_arcs(path, pin, templates, scale, load_scale):
    arcs = {}
    for timing in pin["groups"]:
        if timing["type"] != "timing":
            continue
        timing_type = timing["simple"].get("timing_type", "combinational")
        kind = KINDS.get(timing_type, "other")
        early = "sdf_cond" in timing["simple"]
        if kind == "clock to output" and early:
            kind = EARLY_OUTPUT
        entries, tables = [], {}
        for table in timing["groups"]:
            if table["type"] in TRANSITION_TABLES:
                continue
            if table["type"] not in DELAY_TABLES:
                raise LibertyError(f"{path}:{table['line']}: unexpected table {table['type']} in a timing group")
            if table["type"] in tables:
                raise LibertyError(f"{path}:{table['line']}: {table['type']} appears twice in a timing group")
            template = table["args"][0] if table["args"] else "scalar"
            if template != "scalar" and template not in templates:
                raise LibertyError(f"{path}:{table['line']}: no lu_table_template {template}")
            axes, variables = templates.get(template, ((), ()))
            own = tuple(tuple(numbers(path, table, args[0])) for key, values in sorted(table["complex"].items())
                        if key.startswith("index_") for args in values)
            axes = own or axes
            if len(variables) != len(axes):
                raise LibertyError(f"{path}:{table['line']}: {table['type']} has {len(axes)} indices for "
                                   f"{len(variables)} variables of {template}")

            # Indices in ps and fF, so that models with other units meet on the same points
            scaled = []
            for variable, axis in zip(variables, axes):
                if "transition" in variable:
                    factor = scale
                elif "capacitance" in variable and load_scale is not None:
                    factor = load_scale
                elif "capacitance" in variable:
                    raise LibertyError(f"{path}:{table['line']}: a load index without a capacitive_load_unit")
                else:
                    factor = 1.0
                scaled.append(tuple(value * factor for value in axis))
            axes = tuple(scaled)
            if "values" not in table["complex"]:
                raise LibertyError(f"{path}:{table['line']}: {table['type']} has no values")
            values = [value * scale for args in table["complex"]["values"] for row in args
                      for value in numbers(path, table, row)]
            size = 1
            for axis in axes:
                size *= len(axis)
                if not axis or list(axis) != sorted(axis):
                    raise LibertyError(f"{path}:{table['line']}: an index of {table['type']} is empty or not "
                                       "ascending")
            if len(values) != size:
                raise LibertyError(f"{path}:{table['line']}: {table['type']} has {len(values)} values for "
                                   f"indices of {' by '.join(str(len(axis)) for axis in axes) or 'a scalar'}")
            tables[table["type"]] = {"axes": axes, "variables": variables, "values": values}
            entries += values
        if not entries:
            raise LibertyError(f"{path}:{timing['line']}: a timing group of {pin['args'][0]} has no delay or "
                               "constraint table")
        related = timing["simple"].get("related_pin", "")
        key = (related, timing_type, timing["simple"].get("timing_sense", ""), "early" if early else "late")
        count = sum(1 for existing in arcs if existing[:4] == key)
        arcs[key + (count,)] = {"kind": kind, "entries": entries, "tables": tables}
    return arcs


def group_of(pin):
    name = pin.split("[", 1)[0]
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return OTHER_GROUP


def arc_text(pin, key):
    related, timing_type, sense, timing = key[:4]
    text = f"{pin} {timing_type}" + (f" to {related}" if related else "") + (f" {sense}" if sense else "")
    return text + (" (early)" if timing == "early" else "")


def value_at(table, point):
    """The table interpolated at a point within its indices, linear along each index."""
    values, axes = table["values"], table["axes"]
    if not axes:
        return values[0]
    stride = len(values) // len(axes[0])
    axis, x = axes[0], point[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    if len(axis) == 1:
        return value_at({"values": values, "axes": axes[1:]}, point[1:])
    low, high = axis[index], axis[index + 1]
    weight = 0.0 if high == low else min(max((x - low) / (high - low), 0.0), 1.0)
    below = value_at({"values": values[index * stride:(index + 1) * stride], "axes": axes[1:]}, point[1:])
    above = value_at({"values": values[(index + 1) * stride:(index + 2) * stride], "axes": axes[1:]}, point[1:])
    return below + weight * (above - below)


def common_points(first, second):
    """Points of both tables' indices that lie within the range both hold, with the ends of that range."""
    grids = []
    for axis, other in zip(first["axes"], second["axes"]):
        low, high = max(axis[0], other[0]), min(axis[-1], other[-1])
        if low > high:
            return []
        grids.append(sorted({low, high} | {value for value in axis + other if low <= value <= high}))
    points = [()]
    for grid in grids:
        points = [point + (value,) for point in points for value in grid]
    return points


def common_measures(arc, other):
    """Measures of both arcs over the transitions and loads that both hold, or a reason why there are none."""
    pick = min if arc["kind"] in SMALLEST else max
    base, new = [], []
    for name, table in arc["tables"].items():
        table_other = other["tables"].get(name)
        if table_other is None:
            continue
        if len(table["axes"]) != len(table_other["axes"]) or table["variables"] != table_other["variables"]:
            return None, f"{name} has other index variables in the two models"
        points = common_points(table, table_other)
        if not points:
            return None, f"{name} has no transition or load that both models' tables hold"
        base.append(pick(value_at(table, point) for point in points))
        new.append(pick(value_at(table_other, point) for point in points))
    if not base:
        return None, "no delay or constraint table is in both models"
    return (pick(base), pick(new)), None


def compare(base, new):
    """Largest change of each kind by port group, clock insertion, output limits, and what only one model has."""
    result = {"base": base, "new": new, "changes": {}, "counts": {}, "insertion": {}, "limits": [], "only": [],
              "apart": [], "axes": 0}
    changes, counts, only = result["changes"], result["counts"], result["only"]
    for pin, base_pin in base.items():
        new_pin = new.get(pin)
        if new_pin is None:
            only.append(f"pin {pin} is only in the base model")
            continue
        if base_pin["direction"] != new_pin["direction"]:
            only.append(f"pin {pin} is {base_pin['direction']} in the base model, {new_pin['direction']} in the new")
        if {base_pin["direction"], new_pin["direction"]} & {"output", "inout"}:
            for limit in ("max_capacitance", "max_transition"):
                old, now = base_pin["limits"].get(limit), new_pin["limits"].get(limit)
                if old is None and now is None:
                    continue
                if old is None or now is None or abs(now - old) >= 0.005:
                    result["limits"].append((pin, limit, old, now))
        group = group_of(pin)
        for key, arc in base_pin["arcs"].items():
            other = new_pin["arcs"].get(key)
            if other is None:
                only.append(f"arc {arc_text(pin, key)} is only in the base model")
                continue
            only += [f"table {name} of arc {arc_text(pin, key)} is only in the {side} model"
                     for side, tables, others in (("base", arc["tables"], other["tables"]),
                                                  ("new", other["tables"], arc["tables"]))
                     for name in tables if name not in others]
            result["axes"] += any(table["axes"] != other["tables"][name]["axes"]
                                  for name, table in arc["tables"].items() if name in other["tables"])
            compared, changed = counts.get(group, (0, 0))
            counts[group] = (compared + 1, changed + (arc["entries"] != other["entries"]))
            measures, reason = common_measures(arc, other)
            if measures is None:
                result["apart"].append(f"arc {arc_text(pin, key)}: {reason}")
                continue
            if arc["kind"].startswith("insertion"):
                result["insertion"][(pin, arc["kind"])] = measures
                continue
            change = measures[1] - measures[0]
            slot = (group, arc["kind"])
            if slot not in changes or abs(change) > abs(changes[slot][0]):
                changes[slot] = (change, pin)
        only += [f"arc {arc_text(pin, key)} is only in the new model" for key in new_pin["arcs"]
                 if key not in base_pin["arcs"]]
    only += [f"pin {pin} is only in the new model" for pin in new if pin not in base]
    return result


def change_text(change):
    if change is None:
        return "none"
    value, pin = change
    if abs(value) < 0.005:
        return "0.00"
    return f"{value:+.2f} {pin}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def report(arguments, results):
    lines = [".. Written by flow/compare_liberty.py (make views-compare)", "",
             "Timing model changes", "====================", "",
             f"The models in ``{arguments.new}`` are compared with those in ``{arguments.base}``. A change is new "
             "minus base in ps, the largest in size over the group's arcs with its sign kept, followed by the pin "
             "where it occurs. Each arc is measured by the largest value of its rise and fall tables, which for hold "
             "is the most demanding requirement, and an early clock-to-output arc (the one with an sdf_cond) by the "
             "smallest. Both models' tables are read only over the transitions and loads that both hold, from the "
             "larger of their smallest indices to the smaller of their largest, and interpolated bilinearly on "
             "their own indices at every index point of either table in that range. A larger driver then moves "
             "the measure by its change at equal loads and not by its wider load range, and an output pin's changed "
             "max_capacitance or max_transition is listed on its own. Recovery counts as setup and removal as hold. "
             "Other arcs are the clock pins' minimum period and pulse width and any arc of another type. Because a "
             "change away from the largest value leaves the measure as it was, the table also counts the arcs with "
             "any entry changed. Transition tables are not compared.", ""]

    rows = []
    for model, result in results.items():
        for group in [group for group, _ in GROUPS] + [OTHER_GROUP]:
            base_count = sum(1 for pin in result["base"] if group_of(pin) == group)
            new_count = sum(1 for pin in result["new"] if group_of(pin) == group)
            if not base_count and not new_count:
                continue
            pins = str(base_count) if base_count == new_count else f"{base_count} / {new_count}"
            compared, changed = result["counts"].get(group, (0, 0))
            rows.append([model, group, pins, f"{changed} of {compared}"]
                        + [change_text(result["changes"].get((group, kind))) for kind in TABLE_KINDS])
    lines += ["Port timing", "-----------", ""]
    lines += table(["Model", "Group", "Pins", "Arcs changed", "Setup", "Hold", "Clock to output",
                    "Clock to output, early", "Other"], rows)

    lines += ["", "Output pin limits", "-----------------", ""]
    rows = []
    for model, result in results.items():
        for pin, limit, old, now in result["limits"]:
            unit = "fF" if limit == "max_capacitance" else "ps"
            rows.append([model, pin, f"{limit} ({unit})", "none" if old is None else f"{old:.2f}",
                         "none" if now is None else f"{now:.2f}",
                         "none" if old is None or now is None else f"{now - old:+.2f}"])
    if rows:
        lines += ["These limits bound the output arcs' load and transition indices, so a changed limit widens or "
                  "narrows the tables rather than the arcs at equal loads.", ""]
        lines += table(["Model", "Pin", "Limit", "Base", "New", "Change"], rows)
    else:
        lines.append("No output pin's max_capacitance or max_transition changed.")

    lines += ["", "Clock insertion", "---------------", ""]
    rows = []
    for model, result in results.items():
        for clock in sorted({pin for pin, _ in result["insertion"]}):
            row = [model, clock]
            for kind in ("insertion, min", "insertion, max"):
                if (clock, kind) in result["insertion"]:
                    old, new = result["insertion"][(clock, kind)]
                    row += [f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}"]
                else:
                    row += ["none", "none", "none"]
            rows.append(row)
    if rows:
        lines += ["Insertion is the minimum clock tree path, measured by its smallest value, and the maximum, "
                  "measured by its largest, each over the transitions that both models' tables hold.", ""]
        lines += table(["Model", "Clock", "Min, base", "Min, new", "Change", "Max, base", "Max, new", "Change"], rows)
    else:
        lines += ["The models carry no clock insertion (no min_clock_tree_path or max_clock_tree_path arcs)."]

    lines += ["", "Pins and arcs in one model only", "-------------------------------", ""]
    only = [f"- {model}: {item}" for model, result in results.items() for item in result["only"]]
    lines += only or ["None. Every pin and arc of each model is in the other set too."]
    lines.append("")
    axes = [f"- {model}: {result['axes']} arcs" for model, result in results.items() if result["axes"]]
    if axes:
        lines += ["Some arcs have other table indices in the two sets, and are measured over the range that both "
                  "hold:", ""] + axes
    else:
        lines.append("Every arc in both sets has the same table indices in each.")
    apart = [f"- {model}: {item}" for model, result in results.items() for item in result["apart"]]
    if apart:
        lines += ["", "These arcs have no point that both models' tables hold and are left out of the changes:",
                  ""] + apart
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="folder of the base models")
    parser.add_argument("--new", required=True, help="folder of the new models")
    parser.add_argument("--output", required=True, help="reStructuredText report")
    parser.add_argument("--cell", default="eis_warp")
    parser.add_argument("--models", nargs="+", default=MODELS, help="mode and corner of each model, as in its file name")
    arguments = parser.parse_args()

    # No report from an earlier run may stand when this one fails
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    results = {}
    try:
        for model in arguments.models:
            base = read_model(os.path.join(arguments.base, f"{arguments.cell}_{model}.lib"), arguments.cell)
            new = read_model(os.path.join(arguments.new, f"{arguments.cell}_{model}.lib"), arguments.cell)
            results[model] = compare(base, new)
    except LibertyError as error:
        sys.exit(f"compare liberty: FAIL: {error}")

    text = report(arguments, results)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    changed = sum(changed for result in results.values() for _, changed in result["counts"].values())
    only = sum(len(result["only"]) for result in results.values())
    limits = sum(len(result["limits"]) for result in results.values())
    print(f"compare liberty: {len(results)} models, {changed} arcs changed, {limits} output limits changed, "
          f"{only} pins or arcs in one model only, report {arguments.output}")


if __name__ == "__main__":
    main()
