#!/usr/bin/env python3
"""Shows that an ECO stays confined: the units that it changes, and the same port transfers as the release it starts from."""

import argparse
import collections
import concurrent.futures
import difflib
import json
import os
import re
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"eco confinement: {message}")
    sys.exit(2)


def load_design(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        design = json.load(handle)
    try:
        return design, design["files"], design["bench"]["files"]
    except (KeyError, TypeError):
        fail(f"{path} has no file list or bench section")


def unit_of(path, root):
    if root in (".", ""):
        return path
    prefix = root.rstrip("/") + "/"
    return path[len(prefix):] if path.startswith(prefix) else None


def line_counts(old, new):
    added = removed = 0
    for line in difflib.unified_diff(old.splitlines(), new.splitlines(), lineterm="", n=0):
        if line.startswith("+") and not line.startswith("+++"):
            added += 1
        elif line.startswith("-") and not line.startswith("---"):
            removed += 1
    return added, removed


def compare_files(arguments):
    problems = []
    _, release_rtl, release_bench = load_design(arguments.release)
    _, eco_rtl, eco_bench = load_design(arguments.eco)

    # Both lists must name the same units in the same order
    units = []
    for section, release_list, eco_list in (("RTL", release_rtl, eco_rtl), ("bench", release_bench, eco_bench)):
        eco_units = []
        for path in eco_list:
            unit = unit_of(path, arguments.eco_root)
            if unit is None:
                problems.append(f"{arguments.eco} names {path}, outside {arguments.eco_root}")
            else:
                eco_units.append(unit)
        for unit in sorted(set(release_list) - set(eco_units)):
            problems.append(f"{section} unit {unit} is in {arguments.release} but not in {arguments.eco}")
        for unit in sorted(set(eco_units) - set(release_list)):
            problems.append(f"{section} unit {unit} is in {arguments.eco} but not in {arguments.release}")
        if set(release_list) == set(eco_units) and release_list != eco_units:
            problems.append(f"the {section} units are listed in another order in {arguments.eco}")
        units += [unit for unit in release_list if unit in eco_units]

    # Byte for byte, each unit against its copy
    differing = []
    missing = []
    width = max(len(unit) for unit in units) if units else 0
    for unit in units:
        eco_path = os.path.join(arguments.eco_root, unit)
        absent = [path for path in (unit, eco_path) if not os.path.isfile(path)]
        if absent:
            missing.append(unit)
            problems += [f"missing file {path}" for path in absent]
            continue
        with open(unit, "rb") as handle:
            old = handle.read()
        with open(eco_path, "rb") as handle:
            new = handle.read()
        if old == new:
            continue
        differing.append(unit)
        added, removed = line_counts(old.decode(errors="replace"), new.decode(errors="replace"))
        note = "allowed" if unit in arguments.allow else "NOT ALLOWED"
        print(f" {unit:<{width}} | {added + removed:4d} {'+' * min(added, 40)}{'-' * min(removed, 40)}"
              f"  ({added} added, {removed} removed; {note})")

    for unit in differing:
        if unit not in arguments.allow:
            problems.append(f"{unit} differs but is not on the list of changed units")
    for unit in arguments.allow:
        if unit not in units:
            problems.append(f"{unit} is on the list of changed units but in neither file list")
        elif unit not in differing:
            problems.append(f"{unit} is on the list of changed units but is identical")

    identical = len(units) - len(differing) - len(missing)
    print(f"eco confinement: {len(units)} units, {len(differing)} differ, {identical} identical, {len(missing)} missing")
    for problem in problems:
        print(f"eco confinement: {problem}")
    print(f"eco confinement: {'PASS' if not problems else 'FAIL'} changed units {' '.join(arguments.allow) or '(none)'}")
    sys.exit(1 if problems else 0)


def set_parameter(arguments):
    _, rtl, _ = load_design(arguments.design)
    if os.path.isdir(arguments.output):
        shutil.rmtree(arguments.output)
    pattern = re.compile(rf"(\bparameter\s+int\s+{re.escape(arguments.name)}\s*=\s*){re.escape(arguments.default)}\b")
    changed = 0
    for path in rtl:
        unit = unit_of(path, arguments.root)
        if unit is None:
            fail(f"{arguments.design} names {path}, outside {arguments.root}")
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        target = os.path.join(arguments.output, unit)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(path) as handle:
            text = handle.read()
        text, count = pattern.subn(rf"\g<1>{arguments.value}", text)
        if count:
            print(f"eco confinement: {unit}: {arguments.name} default {arguments.default} is now {arguments.value}")
        changed += count
        with open(target, "w") as handle:
            handle.write(text)
    if changed != 1:
        fail(f"{changed} declarations of {arguments.name} with the default {arguments.default}, expected 1")


# Bench runs

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_bench(bench, plusargs, period, folder, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(folder, f"{name}.log")
    record_path = os.path.join(folder, f"{name}.rec")
    command = [bench, *plusargs.split(), f"+record={record_path}", f"+period_ns={period}"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {timeout} s"
        except OSError as error:
            code = str(error)
    return name, code, time.time() - start


def read_lines(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def verdict(code, log, record, report):
    """A run passes on exit 0 with BENCH PASS as its last line before the simulator's own, and a closed record."""
    if code != 0:
        return f"exit {code}"
    if log is None:
        return "no log"
    own = [line for line in log if not report.search(line)]
    if "BENCH FAIL" in own or not own or own[-1] != "BENCH PASS":
        return "BENCH FAIL" if "BENCH FAIL" in own else "no BENCH PASS"
    if not record or not record[-1].startswith("end "):
        return "record not closed"
    return "pass"


def first_difference(reference, candidate):
    for index, (left, right) in enumerate(zip(reference, candidate)):
        if left != right:
            return index, left, right
    if len(reference) != len(candidate):
        index = min(len(reference), len(candidate))
        return index, (reference + ["(end)"])[index], (candidate + ["(end)"])[index]
    return None


def kinds(record):
    return collections.Counter(line.split()[0] for line in record if line.split())


def streams(record):
    by_kind = collections.defaultdict(list)
    for line in record:
        if line.split():
            by_kind[line.split()[0]].append(line)
    return by_kind


def summary(record):
    frames = [line.split()[1] for line in record if line.startswith("frame_done ")]
    ends = [line.split()[1] for line in record if line.startswith("end ")]
    counts = kinds(record)
    return {"frames": len(frames), "last frame_done": frames[-1] if frames else "-", "end": ends[-1] if ends else "-",
            "w": counts["w"], "ar": counts["ar"]}


def compare_benches(arguments):
    design, _, _ = load_design(arguments.design)
    bench = design["bench"]
    try:
        period = design["clocks"][0]["period_ns"]
        runs = bench["plusargs"]
    except (KeyError, IndexError, TypeError):
        fail(f"{arguments.design} gives no clock period or no runs")
    for folder in bench.get("data", []):
        if not os.path.isdir(folder):
            fail(f"missing data folder {folder}")
    names = [run_name(plusargs) for plusargs in runs]
    if not runs or len(set(names)) != len(names):
        fail(f"{arguments.design} gives no runs or two runs of one name")
    builds = []
    for item in arguments.bench:
        label, _, path = item.partition("=")
        if not path or not os.access(path, os.X_OK):
            fail(f"no bench binary in {item}")
        builds.append((label, path))
    report = re.compile(arguments.report)
    ignore = re.compile(arguments.ignore)

    # Every run on every build, a few at a time
    start = time.time()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for label, path in builds:
            folder = os.path.join(arguments.folder, label)
            if os.path.isdir(folder):
                shutil.rmtree(folder)
            os.makedirs(folder)
            for plusargs in runs:
                futures[pool.submit(run_bench, path, plusargs, period, folder, arguments.timeout)] = label
        for future in concurrent.futures.as_completed(futures):
            name, code, seconds = future.result()
            results[futures[future], name] = (code, seconds)
    print(f"eco confinement: {len(futures)} runs in {time.time() - start:.0f} s with {arguments.jobs} at a time")

    def kept(lines):
        return [line for line in lines if not ignore.search(line)]

    problems = []
    failed_runs = 0
    ignored = set()
    reference = builds[0][0]
    rows = []
    for name in names:
        seen = {}
        for label, _ in builds:
            folder = os.path.join(arguments.folder, label)
            log = read_lines(os.path.join(folder, f"{name}.log"))
            record = read_lines(os.path.join(folder, f"{name}.rec"))
            code, seconds = results[label, name]
            state = verdict(code, log, record, report)
            if state != "pass":
                failed_runs += 1
                problems.append(f"{name} on {label}: {state}, see {os.path.join(folder, name + '.log')}")
            seen[label] = (state, log or [], record or [])
            rows.append((name, label, state, seconds, summary(record or [])))
        for label, _ in builds[1:]:
            for what, index in (("records", 2), ("logs", 1)):
                left = seen[reference][index]
                right = seen[label][index]
                if what == "logs":
                    ignored.update([len(left) - len(kept(left)), len(right) - len(kept(right))])
                    left = kept(left)
                    right = kept(right)
                found = first_difference(left, right)
                if found is None:
                    continue
                line, old, new = found
                problems.append(f"{name}: {what} differ between {reference} and {label}, first at line {line + 1}:\n"
                                f"    {reference}: {old}\n    {label}: {new}")
                if what != "records":
                    continue

                # Each kind of transfer on its own: its count, and its first record that moved or changed
                old_streams = streams(left)
                new_streams = streams(right)
                for kind in sorted(set(old_streams) | set(new_streams)):
                    old_kind = old_streams.get(kind, [])
                    new_kind = new_streams.get(kind, [])
                    found = first_difference(old_kind, new_kind)
                    if found is None:
                        continue
                    count = f"{len(old_kind)} and {len(new_kind)}"
                    if len(old_kind) == len(new_kind):
                        count = f"{len(old_kind)} on both"
                    problems.append(f"{name}: '{kind}' records ({count}) first differ at record {found[0] + 1}: "
                                    f"{found[1]} | {found[2]}")

    # One row a run and build
    width = max(len(name) for name in names)
    print(f"{'run':<{width}} {'build':<12} {'verdict':<14} {'frames':>6} {'last frame_done':>15} {'end cycle':>9} "
          f"{'w beats':>7} {'ar':>5} {'seconds':>7}")
    for name, label, state, seconds, figures in rows:
        print(f"{name:<{width}} {label:<12} {state:<14} {figures['frames']:>6} {figures['last frame_done']:>15} "
              f"{figures['end']:>9} {figures['w']:>7} {figures['ar']:>5} {seconds:>7.1f}")
    print(f"eco confinement: lines of wall-clock time left out of each log: {' or '.join(map(str, sorted(ignored)))}")
    for problem in problems:
        print(f"eco confinement: {problem}")
    labels = " and ".join(label for label, _ in builds)
    if problems:
        print(f"eco confinement: FAIL {len(problems)} problems over {len(names)} runs of {labels}, "
              f"{failed_runs} runs failed")
        sys.exit(2 if failed_runs else 1)
    print(f"eco confinement: PASS {len(names)} runs pass on {labels}, with equal port records and logs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="the ECO's copy against the release's units, byte for byte")
    files.add_argument("--release", required=True, help="design.json of the release")
    files.add_argument("--eco", required=True, help="design.json of the ECO's copy")
    files.add_argument("--eco-root", required=True, help="folder of the ECO's copy, which its file list names")
    files.add_argument("--allow", nargs="*", default=[], help="units that must differ, as the release names them")
    files.set_defaults(handler=compare_files)

    parameter = commands.add_parser("parameter", help="a copy of the RTL with one parameter's default changed")
    parameter.add_argument("--design", required=True, help="design.json that lists the RTL")
    parameter.add_argument("--root", required=True, help="folder that the file list's names start with")
    parameter.add_argument("--output", required=True, help="folder of the copy, emptied first")
    parameter.add_argument("--name", required=True)
    parameter.add_argument("--default", required=True, help="the default that the RTL must declare")
    parameter.add_argument("--value", required=True)
    parameter.set_defaults(handler=set_parameter)

    benches = commands.add_parser("benches", help="every run of the bench on each build, compared with the first")
    benches.add_argument("--design", required=True, help="design.json whose bench section gives the runs")
    benches.add_argument("--bench", action="append", required=True, help="LABEL=BINARY; the first is the reference")
    benches.add_argument("--folder", required=True, help="folder of the logs and records, one folder a build")
    benches.add_argument("--jobs", type=int, default=1)
    benches.add_argument("--timeout", type=float, default=300.0, help="seconds a run may take")
    benches.add_argument("--report", required=True, help="pattern of the lines that the simulator adds after a run")
    benches.add_argument("--ignore", required=True, help="pattern of the lines that carry wall-clock time")
    benches.set_defaults(handler=compare_benches)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
