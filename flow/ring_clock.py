#!/usr/bin/env python3
"""Runs the ring clock cases: those inside the range must pass, those beyond it fail as they name."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(r"ring clock: (\d+) early acknowledges, (\d+) words missing, (\d+) core resets unseen, "
                     r"(\d+) coincident edges, (\d+) other errors")
KINDS = ("early", "missing", "unseen", "coincident", "other")


def build(template, folder, files, log):
    folder.mkdir(parents=True, exist_ok=True)
    command = template.format(folder=folder, files=" ".join(str(path) for path in files))
    with open(log, "w") as output:
        return subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT).returncode == 0


def mutant_copy(case_path, files, folder):
    """Copies the RTL file that the mutant case names into folder with its one replacement; returns the file list."""
    case = json.loads(Path(case_path).read_text())
    source = Path(case["file"])
    text = source.read_text()
    if text.count(case["find"]) != 1:
        return None
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    copy.write_text(text.replace(case["find"], case["replace"]))
    return [copy if Path(path) == source else path for path in files]


def run(bench, seed_argument, case, seed, seconds):
    """Returns the counts of the bench's summary by kind, or None when the run gave no summary."""
    settings = {"core_ps": case["core_ps"], "ring_ps": case["ring_ps"], **case.get("settings", {})}
    command = [str(bench), seed_argument.format(seed=seed)] + [f"+{key}={value}" for key, value in settings.items()]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return None
    found = SUMMARY.search(done.stdout)
    if not found:
        return None
    return dict(zip(KINDS, (int(value) for value in found.groups())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="bench build command with {folder} and {files}")
    parser.add_argument("--files", nargs="+", required=True, help="RTL and bench files, bench last")
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--part", choices=("inside", "beyond"), required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--seed-argument", required=True, help="plusarg that seeds a run, with {seed}")
    parser.add_argument("--seconds", type=float, default=300)
    arguments = parser.parse_args()
    cases = json.loads(arguments.cases.read_text())[arguments.part]

    # Benches: the RTL, and one copy for each mutant that a case names
    benches = {}
    for case in cases:
        mutant = case.get("mutant", "")
        if mutant in benches:
            continue
        folder = arguments.folder / (Path(mutant).stem if mutant else "rtl")
        files = arguments.files
        if mutant:
            files = mutant_copy(mutant, files, folder / "copy")
            if files is None:
                print(f"ring clock: the mutant {mutant} does not match its file once")
                sys.exit(1)
        if not build(arguments.build, folder / "obj", files, folder / "build.log"):
            print(f"ring clock: the bench did not build, see {folder / 'build.log'}")
            sys.exit(1)
        benches[mutant] = folder / "obj" / "bench"

    # Runs
    print(f"{'case':<20} {'mutant':<16} {'core':>5} {'ring':>6} {'ratio':>6} {'seed':>4} {'early':>5} {'missing':>7} "
          f"{'unseen':>6}  outcome")
    misses = 0
    for case in cases:
        mutant = case.get("mutant", "")
        wanted = case.get("fails", [])
        for seed in case["seeds"]:
            counts = run(benches[mutant], arguments.seed_argument, case, seed, arguments.seconds)
            if counts is None:
                outcome = "MISS: no summary"
            elif counts["coincident"] or counts["other"]:
                outcome = f"MISS: {counts['coincident']} coincident edges, {counts['other']} other errors"
            elif not wanted:
                failed = [kind for kind in KINDS if counts[kind]]
                outcome = "pass" if not failed else "MISS: failed on " + ", ".join(failed)
            else:
                absent = [kind for kind in wanted if not counts[kind]]
                outcome = "fails as it must" if not absent else "MISS: no " + ", ".join(absent)
            misses += outcome.startswith("MISS")
            counts = counts or dict.fromkeys(KINDS, "-")
            print(f"{case['name']:<20} {Path(mutant).stem or '-':<16} {case['core_ps']:>5} {case['ring_ps']:>6} "
                  f"{case['ring_ps'] / case['core_ps']:>6.2f} {seed:>4} {counts['early']:>5} {counts['missing']:>7} "
                  f"{counts['unseen']:>6}  {outcome}")
    runs = sum(len(case["seeds"]) for case in cases)
    print(f"ring clock, {arguments.part}: {runs - misses} of {runs} runs as expected")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
