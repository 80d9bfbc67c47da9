#!/usr/bin/env python3
"""Builds and runs the unit benches on the RTL, or on copies with one mutant each, which every bench must fail."""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path


def parse_benches(items):
    benches = {}
    for item in items:
        name, _, files = item.partition("=")
        benches[name] = files.split(",")
    return benches


def build_and_run(template, name, files, folder, seed, seconds):
    """Returns (passed, first failing line) for the bench of the unit name on the given RTL files."""
    bench = Path("tb") / f"{name}_unit_tb.sv"
    for path in [*files, bench]:
        if not Path(path).is_file():
            return False, f"missing file {path}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = template.format(folder=folder / "obj", top=f"{name}_unit_tb", files=" ".join([*files, str(bench)]))
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode:
            return False, f"build failed, see {folder / 'build.log'}"
    try:
        done = subprocess.run([str(folder / "obj" / "bench"), f"+verilator+seed+{seed}"], capture_output=True,
                              text=True, timeout=seconds)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out\n", -1
    (folder / "run.log").write_text(output)
    lines = output.splitlines()
    passed = code == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    trouble = [line for line in lines if "Error" in line or "FAIL" in line or line == "time-out"]
    summary = [line for line in lines if line.startswith(name.replace("_", " ") + ":")]
    return passed, (trouble or summary or [f"exit {code}"])[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build command with {folder}, {top} and {files}")
    parser.add_argument("--bench", action="append", required=True, help="UNIT=RTL,RTL,...; the bench is tb/UNIT_unit_tb.sv")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=float, default=120)
    parser.add_argument("--mutants", type=Path, nargs="*", help="mutant cases, each of which its bench must fail")
    arguments = parser.parse_args()
    benches = parse_benches(arguments.bench)

    # Each bench on the RTL
    if not arguments.mutants:
        failed = 0
        for name, files in benches.items():
            start = time.time()
            passed, line = build_and_run(arguments.build, name, files, arguments.folder / name, arguments.seed,
                                         arguments.seconds)
            print(f"unit benches: {name}: {'pass' if passed else 'FAIL'} in {time.time() - start:.0f} s: {line}")
            failed += not passed
        print(f"unit benches: {len(benches) - failed} of {len(benches)} pass")
        sys.exit(1 if failed else 0)

    # Each mutant on a copy of its bench's RTL
    missed = 0
    for case_path in arguments.mutants:
        case = json.loads(case_path.read_text())
        name = case["bench"]
        folder = arguments.folder / "mutants" / case_path.stem
        source = Path(case["file"])
        text = source.read_text() if source.is_file() else ""
        if name not in benches or str(source) not in benches[name] or text.count(case["find"]) != 1:
            print(f"unit benches: {case_path.stem}: the case does not match bench {name} and {source} once")
            missed += 1
            continue
        copy = folder / "rtl" / source.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(case["find"], case["replace"]))
        files = [str(copy) if path == str(source) else path for path in benches[name]]
        passed, line = build_and_run(arguments.build, name, files, folder / "bench", arguments.seed, arguments.seconds)
        if passed:
            missed += 1
            print(f"unit benches: {case_path.stem}: {name} bench passes with {case['mutant']}")
        else:
            print(f"unit benches: {case_path.stem}: {name} bench fails with {case['mutant']}: {line}")
    print(f"unit benches: {len(arguments.mutants) - missed} of {len(arguments.mutants)} mutants caught")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
