#!/usr/bin/env python3
"""Writes the eqcheck job that proves a layout netlist of eis_warp equal to the RTL reference."""

import argparse
import os
import re
import shutil
import sys


def without_scan_outputs(text, top, ports):
    """The netlist with the scan outputs as inner wires, since the reference has none."""
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if module is None:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    head = module.group(1)
    for port in ports:
        head, count = re.subn(r"\s*,?\s*\b" + re.escape(port) + r"\b\s*", " ", head, count=1)
        if not count:
            sys.exit(f"eqcheck_job: {top} has no port {port}")
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
        if not count:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    head = re.sub(r",\s*,", ",", head).strip().strip(",")
    return text[:module.start(1)] + head + text[module.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder; its real path is used")
    parser.add_argument("--reference", required=True, help="reference of gatesyn ref, with its .boxes beside it")
    parser.add_argument("--netlist", required=True, help="netlist to prove")
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis")
    parser.add_argument("--findings", required=True, help="findings of gatesyn ref")
    parser.add_argument("--top", default="eis_warp")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE inputs that are held")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1200)
    arguments = parser.parse_args()

    folder = os.path.realpath(arguments.folder)
    inputs = os.path.join(folder, "in")
    if os.path.exists(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)
    for path in (arguments.reference, arguments.reference + ".boxes", arguments.netlist, arguments.findings):
        if not os.path.isfile(path):
            sys.exit(f"eqcheck_job: {path} is missing")
    if not os.path.isdir(arguments.stages):
        sys.exit(f"eqcheck_job: {arguments.stages} is missing")
    shutil.copy(arguments.reference, os.path.join(inputs, "ref.v"))
    shutil.copy(arguments.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    shutil.copytree(os.path.realpath(arguments.stages), os.path.join(inputs, "stages"))
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(without_scan_outputs(netlist, arguments.top, arguments.remove_port))

    # An x that the reference leaves open (a read past an array's end) is any value the netlist took.
    with open(arguments.findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constant))
    libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in arguments.lib)
    clocks = ", ".join(f"'{name}'" for name in arguments.clock)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: {os.path.join(folder, 'job.yaml')}")


if __name__ == "__main__":
    main()
