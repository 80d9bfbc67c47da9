"""Runs one of the project's own check benches in the simulator and reads its verdict line."""

import os
import re
import shlex
import subprocess
import sys
import time


def write_file_list(folder, files, include=None):
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"missing file {path}")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        if include:
            handle.write(f"+incdir+{os.path.abspath(include)}\n")
        for name in files:
            handle.write(os.path.abspath(name) + "\n")
    return path


def run_bench(command, folder, tag):
    """Runs the command, prints the bench's own lines, and passes only on one PASS line and exit 0."""
    start = time.time()
    log_path = os.path.join(folder, "sim.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
            code = result.returncode
        except FileNotFoundError as error:
            log.write(f"{error}\n")
            code = 127
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(f"{tag}:"):
            print(line)
    verdicts = [line for line in lines if re.match(rf"{tag}: (PASS|FAIL) ", line)]
    seconds = time.time() - start
    if code != 0 or len(verdicts) != 1 or not verdicts[0].startswith(f"{tag}: PASS"):
        print(f"{tag}: FAIL simulation exit {code} after {seconds:.0f} s, see {log_path}")
        sys.exit(1)
    return seconds
