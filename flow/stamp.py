#!/usr/bin/env python3
"""Runs a flow stage when the content of its inputs has changed since its last good run."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, text):
    total = hashlib.sha256(text.encode())
    for path in paths:
        if os.path.isdir(path):
            files = sorted(os.path.join(folder, name) for folder, _, names in os.walk(path) for name in names)
        elif os.path.isfile(path):
            files = [path]
        else:
            sys.exit(f"stamp: input {path} is missing")
        for name in files:
            total.update(name.encode())
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, usage="%(prog)s STAMP [options] -- COMMAND")
    parser.add_argument("stamp", help="file that keeps the digest of the last good run")
    parser.add_argument("--inputs", nargs="*", default=[], help="files and folders whose content the stage reads")
    parser.add_argument("--outputs", nargs="*", default=[], help="files that the stage must leave")
    parser.add_argument("--text", default="", help="settings that count as input, such as variables")
    parser.add_argument("--log", help="file for the stage's output")
    words = sys.argv[1:]
    if "--" not in words:
        sys.exit("stamp: no command after --")
    split = words.index("--")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        sys.exit("stamp: no command after --")

    name = os.path.basename(arguments.stamp).removesuffix(".stamp")
    wanted = digest(arguments.inputs, arguments.text + "\0" + " ".join(command))
    if os.path.exists(arguments.stamp) and all(os.path.exists(path) for path in arguments.outputs):
        with open(arguments.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{name}: inputs unchanged, kept")
                return

    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    print(f"{name}: running", flush=True)
    if arguments.log:
        os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
        with open(arguments.log, "w") as log:
            result = subprocess.run(" ".join(command), shell=True, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode:
            with open(arguments.log, errors="replace") as log:
                sys.stdout.write("".join(log.readlines()[-30:]))
    else:
        result = subprocess.run(" ".join(command), shell=True)
    if result.returncode:
        sys.exit(f"{name}: failed with exit code {result.returncode}" + (f", see {arguments.log}" if arguments.log else ""))
    missing = [path for path in arguments.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{name}: the stage left no {' '.join(missing)}")
    with open(arguments.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{name}: done")


if __name__ == "__main__":
    main()
