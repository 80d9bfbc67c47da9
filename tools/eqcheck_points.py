#!/usr/bin/env python3
"""Reads an eqcheck report and passes only a proof whose every compare point was compared and found equal."""

import argparse
import json
import os
import re
import sys


def register_words(reference):
    """Register cells of a gatesyn reference by their output name, so that _7826_[3] reads as the register."""
    words = {}
    if not reference or not os.path.isfile(reference):
        return words
    text = open(reference).read()
    for match in re.finditer(r"\\\$dff\w*\s+#\((?:[^()]|\([^()]*\))*\)\s+(\S+)\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w.]*)\s*\)", match.group(2))
        if output:
            words[match.group(1)] = output.group(1).lstrip("\\")
    return words


def named(point, words):
    match = re.match(r"^(_\d+_)(\[\d+\])?(.*)$", point)
    if match and match.group(1) in words:
        return f"{words[match.group(1)]}{match.group(2) or ''}{match.group(3)} ({point})"
    return point


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--exit-code", type=int, required=True, help="exit status of the tool's run")
    parser.add_argument("--label", required=True, help="name of the proof in the lines printed")
    parser.add_argument("--reference", help="gatesyn reference whose register cells name the golden's points")
    arguments = parser.parse_args()
    label = arguments.label

    if not os.path.isfile(arguments.report):
        sys.exit(f"{label}: FAILED: no report (exit {arguments.exit_code})")
    with open(arguments.report) as handle:
        report = json.load(handle)
    words = register_words(arguments.reference)
    comparison = report.get("comparison", {})
    comparable = comparison.get("compare_points_comparable", 0)
    compared = comparison.get("compare_points_compared", 0)
    open_points = sum(design["compare_points"].get("open", 0) + design["compare_points"].get("broken", 0)
                      + sum(design["compare_points"].get("skipped", {}).values()) for design in report.get("designs", []))
    seconds = report.get("resources", {}).get("wall_s", 0.0)
    verdict = report.get("verdict", "none")

    passed = (arguments.exit_code == 0 and report.get("exit_code") == 0 and verdict == "EQUIVALENT"
              and comparable > 0 and compared == comparable and open_points == 0)
    if passed:
        print(f"{label}: PASS, {compared} of {comparable} points proved equal, none undecided ({seconds:.0f} s)")
        return

    print(f"{label}: FAILED, {verdict} (exit {arguments.exit_code}) after {seconds:.0f} s: {report.get('why', '')}")
    print(f"{label}: {compared} of {comparable} points compared, {open_points} left open or skipped")
    for difference in comparison.get("differences", []):
        print(f"{label}: differs at {named(difference.get('golden', '?'), words)}, "
              f"the netlist's {difference.get('candidate', '?')}")
    diagnosis = report.get("diagnosis", {})
    for point in diagnosis.get("open", []):
        print(f"{label}: undecided {named(str(point), words)}")
    undecided = re.search(r"(\d+) compare points are not decided: (.*)$", report.get("hints", ""))
    if undecided:
        points = ", ".join(named(point.strip(), words) for point in undecided.group(2).split(","))
        count = int(undecided.group(1))
        print(f"{label}: {count} point{'' if count == 1 else 's'} undecided by the synthesis hints, among them {points}")
    for suspect in diagnosis.get("suspects", [])[:4]:
        print(f"{label}: suspect {suspect.get('cell')} ({suspect.get('type')}) net {suspect.get('net')}")
    sys.exit(1)


if __name__ == "__main__":
    main()
