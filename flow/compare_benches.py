#!/usr/bin/env python3
"""Runs the bench on two builds of the RTL and compares the transfers at their ports run for run."""

import argparse
import collections
import concurrent.futures
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import time


def fail(message):
    print(f"compare benches: {message}")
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


def git(*words, binary=False):
    done = subprocess.run(["git", *words], capture_output=True, text=not binary)
    if done.returncode:
        message = done.stderr if not binary else done.stderr.decode(errors="replace")
        fail(f"git {' '.join(words)} failed: {message.strip()}")
    return done.stdout


def extract_release(arguments):
    """The RTL of a release commit in a folder of its own, with the commit's RTL patches applied."""
    for tool in ("git", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    found = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{arguments.commit}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode:
        fail(f"no commit {arguments.commit} in this repository")
    commit = found.stdout.strip()

    if os.path.isdir(arguments.output):
        shutil.rmtree(arguments.output)
    os.makedirs(arguments.output)
    archive = git("archive", "--format=tar", commit, *arguments.paths, *arguments.patch, binary=True)
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(arguments.output, filter="data")
    for patch in arguments.patch:
        done = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", arguments.output,
                               "-i", os.path.abspath(os.path.join(arguments.output, patch))],
                              capture_output=True, text=True)
        if done.returncode:
            fail(f"{patch} of {arguments.commit} does not apply: {(done.stdout + done.stderr).strip()}")

    # The file list in the release's own order, moved to the copy
    design = json.loads(git("show", f"{commit}:{arguments.design}"))
    files = []
    for path in design.get("files", []):
        unit = unit_of(path, arguments.root)
        if unit is None:
            fail(f"{arguments.design} of {arguments.commit} names {path}, outside {arguments.root}")
        copy = os.path.join(arguments.output, unit)
        if not os.path.isfile(copy):
            fail(f"{unit} of {arguments.commit} is missing from the copy")
        files.append(copy)
    if not files:
        fail(f"{arguments.design} of {arguments.commit} lists no RTL")
    with open(os.path.join(arguments.output, "files.txt"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    applied = f", with {' '.join(arguments.patch)} applied" if arguments.patch else ""
    print(f"compare benches: {len(files)} RTL files of {commit[:12]} in {arguments.output}{applied}")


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
            print(f"compare benches: {unit}: {arguments.name} default {arguments.default} is now {arguments.value}")
        changed += count
        with open(target, "w") as handle:
            handle.write(text)
    if changed != 1:
        fail(f"{changed} declarations of {arguments.name} with the default {arguments.default}, expected 1")


# Bench runs

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+verilator"))


def run_bench(bench, plusargs, extra, period, folder, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(folder, f"{name}.log")
    record_path = os.path.join(folder, f"{name}.rec")
    command = [bench, *extra, *plusargs.split(), f"+record={record_path}", f"+period_ns={period}"]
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


# Port streams of a record. A line is "kind stamp fields..." with the stamp in core cycles, or in ring cycles for
# the ring's kinds. The end line only closes the record.
RING_KINDS = ("ring_rst_n", "ring_out")


def streams(record):
    by_kind = collections.defaultdict(list)
    for line in record:
        words = line.split()
        if len(words) < 2 or words[0] == "end":
            continue
        try:
            stamp = int(words[1])
        except ValueError:
            stamp = None
        by_kind[words[0]].append((stamp, " ".join([words[0], *words[2:]])))
    return by_kind


def end_cycle(record):
    ends = [line.split() for line in record if line.startswith("end ")]
    return int(ends[-1][1]) if ends and len(ends[-1]) > 1 and ends[-1][1].isdigit() else None


def compare_stream(kind, old, new):
    """The first transfer whose content differs, else the stamps' moves."""
    for index, ((_, left), (_, right)) in enumerate(zip(old, new)):
        if left != right:
            return f"'{kind}' transfer {index + 1} of {len(old)} differs: {left} | {right}", None
    if len(old) != len(new):
        index = min(len(old), len(new))
        extra = old[index][1] if len(old) > len(new) else new[index][1]
        side = "reference" if len(old) > len(new) else "candidate"
        return f"'{kind}' has {len(old)} and {len(new)} transfers, the first unmatched on the {side}: {extra}", None
    if any(stamp is None for stamp, _ in old + new):
        return f"'{kind}' has a record line without a cycle stamp", None
    moves = [right - left for (left, _), (right, _) in zip(old, new)]
    return None, moves


def move_figures(moves):
    if not moves:
        return {"first": "-", "last": "-", "min": "-", "max": "-", "mean": "-"}
    return {"first": f"{moves[0]:+d}", "last": f"{moves[-1]:+d}", "min": f"{min(moves):+d}",
            "max": f"{max(moves):+d}", "mean": f"{sum(moves) / len(moves):+.1f}"}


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
    if len(builds) != 2:
        fail("give exactly two builds, the reference first")
    report = re.compile(arguments.report)

    # Every run on both builds, a few at a time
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
                futures[pool.submit(run_bench, path, plusargs, arguments.args.split(), period, folder,
                                 arguments.timeout)] = label
        for future in concurrent.futures.as_completed(futures):
            name, code, seconds = future.result()
            results[futures[future], name] = (code, seconds)
    print(f"compare benches: {len(futures)} runs at {period} ns in {time.time() - start:.0f} s "
          f"with {arguments.jobs} at a time")

    reference, candidate = builds[0][0], builds[1][0]
    problems = []
    failed_runs = 0
    rows = []
    moved = 0
    for name in names:
        seen = {}
        for label, _ in builds:
            folder = os.path.join(arguments.folder, label)
            log = read_lines(os.path.join(folder, f"{name}.log"))
            record = read_lines(os.path.join(folder, f"{name}.rec"))
            code, _ = results[label, name]
            state = verdict(code, log, record, report)
            if state != "pass":
                failed_runs += 1
                problems.append(f"{name} on {label}: {state}, see {os.path.join(folder, name + '.log')}")
            seen[label] = (state, record or [])
        if seen[reference][0] != "pass" or seen[candidate][0] != "pass":
            continue

        # Each port stream on its own: the same transfers in the same order, stamps free to move
        old_streams = streams(seen[reference][1])
        new_streams = streams(seen[candidate][1])
        for kind in sorted(set(old_streams) | set(new_streams)):
            problem, moves = compare_stream(kind, old_streams.get(kind, []), new_streams.get(kind, []))
            if problem:
                problems.append(f"{name}: {problem}")
                continue
            if any(moves):
                moved += 1
            unit = "ring" if kind in RING_KINDS else "core"
            rows.append((name, kind, len(moves), unit, move_figures(moves)))
        old_end = end_cycle(seen[reference][1])
        new_end = end_cycle(seen[candidate][1])
        rows.append((name, "end", 1, "core", move_figures([new_end - old_end])))

    # One row a run and stream: how the candidate's stamps moved against the reference's
    lines = []
    if rows:
        width = max(len(name) for name, *_ in rows)
        lines.append(f"{'run':<{width}} {'stream':<11} {'transfers':>9} {'cycles':<6} {'first':>7} {'last':>7} "
                     f"{'min':>7} {'max':>7} {'mean':>8}")
        for name, kind, count, unit, figures in rows:
            lines.append(f"{name:<{width}} {kind:<11} {count:>9} {unit:<6} {figures['first']:>7} {figures['last']:>7} "
                         f"{figures['min']:>7} {figures['max']:>7} {figures['mean']:>8}")
    lines.extend(f"compare benches: {problem}" for problem in problems)
    if problems:
        lines.append(f"compare benches: FAIL {len(problems)} problems over {len(names)} runs of {reference} and "
                     f"{candidate}, {failed_runs} runs failed")
    else:
        lines.append(f"compare benches: PASS {len(names)} runs pass on {reference} and {candidate} with the same "
                     f"transfers in the same order on every port stream, {moved} streams moved")
    with open(os.path.join(arguments.folder, "moves.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(2 if failed_runs else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    release = commands.add_parser("release", help="the RTL of a release commit, its patches applied, in a folder")
    release.add_argument("--commit", required=True)
    release.add_argument("--paths", nargs="+", required=True, help="folders and files of the commit to copy")
    release.add_argument("--patch", nargs="*", default=[], help="patches of the commit to apply to the copy")
    release.add_argument("--design", required=True, help="the commit's design description that lists its RTL")
    release.add_argument("--root", required=True, help="folder that the description's file names start with")
    release.add_argument("--output", required=True, help="folder of the copy, emptied first")
    release.set_defaults(handler=extract_release)

    parameter = commands.add_parser("parameter", help="a copy of the RTL with one parameter's default changed")
    parameter.add_argument("--design", required=True, help="design.json that lists the RTL")
    parameter.add_argument("--root", required=True, help="folder that the file list's names start with")
    parameter.add_argument("--output", required=True, help="folder of the copy, emptied first")
    parameter.add_argument("--name", required=True)
    parameter.add_argument("--default", required=True, help="the default that the RTL must declare")
    parameter.add_argument("--value", required=True)
    parameter.set_defaults(handler=set_parameter)

    benches = commands.add_parser("benches", help="every run of the bench on two builds, compared with the first")
    benches.add_argument("--design", required=True, help="design.json whose bench section and period give the runs")
    benches.add_argument("--bench", action="append", required=True, help="LABEL=BINARY, twice; the first is the reference")
    benches.add_argument("--folder", required=True, help="folder of the logs and records, one folder a build")
    benches.add_argument("--args", default="", help="arguments ahead of each run's plusargs")
    benches.add_argument("--jobs", type=int, default=1)
    benches.add_argument("--timeout", type=float, default=300.0, help="seconds a run may take")
    benches.add_argument("--report", required=True, help="pattern of the lines that the simulator adds after a run")
    benches.set_defaults(handler=compare_benches)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
