#!/usr/bin/env python3
"""Runs a built testbench with the runs of a design description, side by side, and judges each by its verdict."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VERDICT = re.compile(r"^BENCH (PASS|FAIL)$", re.M)
TROUBLE = re.compile(r"^%Error|Assertion failed|^\[\d+\] %Error", re.M)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+verilator"))


def one_run(bench, plusargs, period_ns, extra, log_path, seconds):
    argv = [str(bench), *extra, *shlex.split(plusargs), f"+period_ns={period_ns}"]
    start = time.time()
    try:
        done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=seconds)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n", -1
    log_path.write_text(output)
    verdicts = VERDICT.findall(output)
    passed = code == 0 and verdicts == ["PASS"] and not TROUBLE.search(output)
    return passed, output, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--tests", nargs="*", help="only the runs of these tests")
    parser.add_argument("--args", default="", help="arguments ahead of each run's plusargs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--show", default="^row queue", help="lines of each log to print")
    parser.add_argument("--expect-failure", metavar="PATTERN",
                        help="every run must fail, with a line that matches PATTERN")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    runs = [plusargs for plusargs in bench["plusargs"]
            if not args.tests or re.search(r"\+test=(\S+)", plusargs)[1] in args.tests]
    found = {re.search(r"\+test=(\S+)", plusargs)[1] for plusargs in runs}
    if not runs or (args.tests and set(args.tests) - found):
        sys.exit(f"no run of {', '.join(sorted(set(args.tests or []) - found)) or 'any test'} in {args.design}")
    args.folder.mkdir(parents=True, exist_ok=True)

    def launch(plusargs):
        return one_run(args.bench, plusargs, period_ns, shlex.split(args.args),
                       args.folder / f"run.{run_name(plusargs)}.log", 3 * bench["seconds"])

    with ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(launch, runs))

    good = 0
    for plusargs, (passed, output, seconds) in zip(runs, outcomes):
        name = run_name(plusargs)
        print(f"{name}: {'BENCH PASS' if passed else 'BENCH FAIL'} in {seconds:.1f} s")
        for line in output.splitlines():
            if re.search(args.show, line) or line.startswith("ERROR") or TROUBLE.search(line):
                print(f"  {line}")
        if args.expect_failure:
            expected = not passed and re.search(args.expect_failure, output, re.M)
            good += bool(expected)
            if not expected:
                print(f"{name}: did not fail with a line matching '{args.expect_failure}'")
        else:
            good += passed
    print(f"{good} of {len(runs)} runs {'failed as they must' if args.expect_failure else 'passed'}")
    return 0 if good == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
