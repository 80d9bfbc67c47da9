#!/usr/bin/env python3
"""Writes the eqcheck job that proves two cone netlists of eco_cones.py equal, output by output."""

import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder; its real path is used")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="eco_cones")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=600)
    arguments = parser.parse_args()

    folder = os.path.realpath(arguments.folder)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)
    for path, name in ((arguments.golden, "golden.v"), (arguments.netlist, "net.v")):
        if not os.path.isfile(path):
            sys.exit(f"eqcheck_cone_job: {path} is missing")
        shutil.copy(path, os.path.join(inputs, name))

    # The cones hold no register: mode strict then compares the outputs alone, and no_guess stops the job at
    # anything that the tool would drop or assume.
    libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in arguments.lib)
    lines = [
        "input_paths:",
        "  - ['in/golden.v']",
        "  - ['in/net.v']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: strict",
        "no_guess: true",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_cone_job: {os.path.join(folder, 'job.yaml')}")


if __name__ == "__main__":
    main()
