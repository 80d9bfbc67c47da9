#!/usr/bin/env python3
"""A rebuilt base layout against its release: final DEF digest and hand-off views, byte for byte."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digest", required=True, help="committed digest line of the final DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--views", required=True, help="views folder of the rebuilt layout")
    parser.add_argument("--reference", required=True, help="committed views of the release")
    parser.add_argument("--file", action="append", default=[], help="view file to compare")
    args = parser.parse_args()

    if not args.file:
        sys.exit("base check: no view files to compare")
    fields = open(args.digest).read().split()
    if len(fields) != 2 or len(fields[0]) != 64:
        sys.exit(f"base check: cannot read the digest line in {args.digest}")

    faults = []
    if not os.path.isfile(args.def_path):
        faults.append(f"missing final DEF {args.def_path}")
    else:
        found = digest(args.def_path)
        if found != fields[0]:
            faults.append(f"final DEF digest {found} is not the release's {fields[0]}")
    for name in args.file:
        built = os.path.join(args.views, name)
        reference = os.path.join(args.reference, name)
        if not os.path.isfile(reference):
            faults.append(f"missing reference view {reference}")
        elif not os.path.isfile(built):
            faults.append(f"missing view {built}")
        elif digest(built) != digest(reference):
            faults.append(f"{name} differs from {reference}")

    for fault in faults:
        print(f"base check: FAILED {fault}")
    if faults:
        sys.exit(1)
    print(f"base check: final DEF {fields[0][:16]} and {len(args.file)} views equal release 2.1's")


if __name__ == "__main__":
    main()
