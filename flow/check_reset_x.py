#!/usr/bin/env python3
"""Simulates a netlist in four states from all unknown through both resets, and fails on an unknown control output."""

import argparse
import os
import sys

from simulation import run_bench, write_file_list


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--folder", required=True, help="run folder")
    parser.add_argument("--simulator", required=True, help="simulator command that runs files.f of the run folder")
    arguments = parser.parse_args()

    write_file_list(arguments.folder, [*arguments.models, arguments.netlist, arguments.bench])
    seconds = run_bench(arguments.simulator, arguments.folder, "reset x")
    print(f"reset x: {os.path.basename(arguments.netlist)} simulated in {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
