#!/usr/bin/env python3
"""Proves that a mutant of one RTL module leaves every register's next state and every output as they were."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# The kit's clock gate cell has no model for the proof, so both sides see clock_gate as the same black box.
GATE_BOX = """(* blackbox *)
module clock_gate (input logic clk, input logic enable, input logic test_enable, input logic rst_n,
                   output logic gclk);
endmodule
"""


def prove(case_path, folder):
    case = json.loads(case_path.read_text())
    source = Path(case["file"])
    if not source.is_file():
        return f"missing file {source}"
    text = source.read_text()
    if text.count(case["find"]) != 1:
        return f"'{case['find']}' occurs {text.count(case['find'])} times in {source}, expected once"
    module = case["module"]
    if text.count(f"module {module} (") != 1:
        return f"no module {module} in {source}"

    # The mutant is a copy of the module under another name, with the one change
    work = folder / case_path.stem
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    mutant = text.replace(case["find"], case["replace"]).replace(f"module {module} (", f"module {module}_mutant (")
    (work / "gold.sv").write_text(text)
    (work / "mutant.sv").write_text(mutant)
    (work / "gate_box.sv").write_text(GATE_BOX)

    # Registers are matched by name, and each is proved to take the same next state from the same state and inputs
    script = (f"read_verilog -sv gate_box.sv gold.sv mutant.sv; prep; async2sync; "
              f"equiv_make {module} {module}_mutant equiv; hierarchy -top equiv; equiv_simple; equiv_status -assert")
    with open(work / "proof.log", "w") as log:
        try:
            done = subprocess.run(["yosys", "-p", script], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=case.get("seconds", 120))
        except FileNotFoundError:
            return "yosys is not installed"
        except subprocess.TimeoutExpired:
            return "time-out"
    status = [line.strip() for line in (work / "proof.log").read_text().splitlines() if "Of those cells" in line]
    if done.returncode:
        return f"not proved ({status[-1] if status else 'no status'}), see {work / 'proof.log'}"
    print(f"prove mutants: {case_path.stem}: {case['mutant']}: {status[-1] if status else ''}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True, help="work folder, one folder a mutant")
    parser.add_argument("cases", type=Path, nargs="+", help="JSON files naming file, module, find, replace, mutant")
    arguments = parser.parse_args()
    failed = 0
    for case_path in arguments.cases:
        if not case_path.is_file():
            print(f"prove mutants: missing case {case_path}")
            failed += 1
            continue
        problem = prove(case_path, arguments.folder)
        if problem:
            print(f"prove mutants: {case_path.stem}: {problem}")
            failed += 1
    print(f"prove mutants: {len(arguments.cases) - failed} of {len(arguments.cases)} proved equivalent")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
