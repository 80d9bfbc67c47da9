#!/usr/bin/env python3
"""Runs the bench on two or more builds of the RTL and compares their logs and port records run for run."""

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
                futures[pool.submit(run_bench, path, plusargs, arguments.args.split(), period, folder,
                                 arguments.timeout)] = label
        for future in concurrent.futures.as_completed(futures):
            name, code, seconds = future.result()
            results[futures[future], name] = (code, seconds)
    print(f"compare benches: {len(futures)} runs in {time.time() - start:.0f} s with {arguments.jobs} at a time")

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
    print(f"compare benches: lines of wall-clock time left out of each log: {' or '.join(map(str, sorted(ignored)))}")
    for problem in problems:
        print(f"compare benches: {problem}")
    labels = " and ".join(label for label, _ in builds)
    if problems:
        print(f"compare benches: FAIL {len(problems)} problems over {len(names)} runs of {labels}, "
              f"{failed_runs} runs failed")
        sys.exit(2 if failed_runs else 1)
    print(f"compare benches: PASS {len(names)} runs pass on {labels}, with equal port records and logs")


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

    benches = commands.add_parser("benches", help="every run of the bench on each build, compared with the first")
    benches.add_argument("--design", required=True, help="design.json whose bench section gives the runs")
    benches.add_argument("--bench", action="append", required=True, help="LABEL=BINARY; the first is the reference")
    benches.add_argument("--folder", required=True, help="folder of the logs and records, one folder a build")
    benches.add_argument("--args", default="", help="arguments ahead of each run's plusargs")
    benches.add_argument("--jobs", type=int, default=1)
    benches.add_argument("--timeout", type=float, default=300.0, help="seconds a run may take")
    benches.add_argument("--report", required=True, help="pattern of the lines that the simulator adds after a run")
    benches.add_argument("--ignore", required=True, help="pattern of the lines that carry wall-clock time")
    benches.set_defaults(handler=compare_benches)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
