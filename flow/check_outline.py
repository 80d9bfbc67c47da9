#!/usr/bin/env python3
"""Holds the die to the specification's 2:1 outline and 48% starting utilization, from the floorplan's DEF."""

import argparse
import os
import sys

from check_floorplan import (TARGETS, Report, check_die, check_frozen_outline, check_utilization, pending_keys, read_def,
                             read_lef)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the floorplan, before placement repair")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--frozen-outline", help="DEF of the release whose die and pins are kept")
    parser.add_argument("--pending", help="list of open items; outline_utilization there waives a utilization miss")
    parser.add_argument("--spares-def", help="placed DEF whose spare cells count towards the starting utilization")
    arguments = parser.parse_args()

    optional = [path for path in [arguments.frozen_outline, arguments.spares_def] if path]
    for path in [arguments.layout, *arguments.lef, *optional]:
        if not os.path.isfile(path):
            sys.exit(f"outline: missing file {path}")
    masters = read_lef(arguments.lef)
    design = read_def(arguments.layout)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report = Report()
    report.check("views", [f"no LEF view of {name}" for name in unknown], f"{len(masters)} masters")
    check_die(report, design)
    if arguments.frozen_outline:
        check_frozen_outline(report, design, read_def(arguments.frozen_outline))
    waived = bool(arguments.frozen_outline) and "outline_utilization" in pending_keys(arguments.pending)
    spares = read_def(arguments.spares_def) if arguments.spares_def else None
    check_utilization(report, design, masters, TARGETS["utilization"], waived, spares=spares)
    print(f"outline: {report.passed} passed, {report.failed} failed" + (f", {report.waived} waived" if report.waived else ""))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
