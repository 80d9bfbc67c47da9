#!/usr/bin/env python3
"""Design description of an ECO's patched RTL copy: the project's own, with the RTL files in the copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--folder", required=True, help="folder that holds the patched copy of rtl/")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    design["files"] = [f"{arguments.folder}/{path}" for path in design["files"]]
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
