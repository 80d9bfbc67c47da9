#!/usr/bin/env python3
"""Copies rtl/ into a folder with one mutant case applied, whose text must match exactly once."""

import argparse
import json
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("case", type=Path)
parser.add_argument("folder", type=Path)
arguments = parser.parse_args()

case = json.loads(arguments.case.read_text())
source = Path(case["file"])
text = source.read_text()
if text.count(case["find"]) != 1:
    sys.exit(f"mutant copy: {arguments.case.stem} does not match {source} exactly once")

if (arguments.folder / "rtl").exists():
    shutil.rmtree(arguments.folder / "rtl")
arguments.folder.mkdir(parents=True, exist_ok=True)
shutil.copytree("rtl", arguments.folder / "rtl")
(arguments.folder / source).write_text(text.replace(case["find"], case["replace"]))
print(f"mutant copy: {arguments.case.stem}: {case['mutant']}")
