#!/usr/bin/env python3
"""Proves that a mutant of cfg_regs leaves the table write crossing's ports and table contents as they were."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SOURCES = ["rtl/sync_bit.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/sram_64x256.sv", "rtl/matrix_table.sv"]
MITER = "formal/table_crossing_miter.sv"

# The kit's clock gate and macro have no model for the proof. The gate is a latch on the low phase and an AND,
# and the macro hands its pins to the miter's watched word.
CELLS = """module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_low;
  always_latch begin
    if (!CLK) begin
      enable_low = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_low;
endmodule

module fakeram7_64x256 (output logic [255:0] rd_out, input logic [5:0] addr_in, input logic we_in,
                        input logic [255:0] wd_in, input logic clk, input logic ce_in);
  (* keep *) logic [255:0] joined_rdata;
  assign rd_out = joined_rdata;
endmodule
"""


# The row setup's arithmetic units do not reach its table reads, so they are left with free outputs
ROW_SETUP_UNITS = """module recip_seed (input logic [7:0] index, output logic [11:0] seed);
endmodule

module recip_norm (input logic signed [47:0] w, output logic [22:0] fraction, output logic [2:0] exponent,
                   output logic clamped);
endmodule

module mul_pipe (input logic clk, input logic signed [36:0] a, input logic signed [13:0] b,
                 input logic signed [47:0] c, output logic signed [50:0] p);
endmodule
"""


def run_sby(work, name, lines, seconds):
    (work / f"{name}.sby").write_text("\n".join(lines) + "\n")
    start = time.monotonic()
    with open(work / f"{name}.log", "w") as log:
        try:
            subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                           timeout=seconds)
        except FileNotFoundError:
            return "sby is not installed", 0
        except subprocess.TimeoutExpired:
            return f"undecided after {seconds} s (time-out), see {work / (name + '.log')}", seconds
    took = time.monotonic() - start
    log_text = (work / f"{name}.log").read_text()
    result = re.findall(r"DONE \((\w+), rc=(\d+)\)", log_text)
    if not result or result[-1][0] != "PASS":
        failed = [line.split("summary: ")[-1] for line in log_text.splitlines() if "failed assertion" in line]
        return (f"not proved ({result[-1][0] if result else 'no result'}, {took:.0f} s"
                f"{', ' + failed[0].strip() if failed else ''}), see {work / (name + '.log')}"), took
    return None, took


def prove_read_runs(folder, seconds, longest):
    work = folder / "row_setup_reads"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / "cells.sv").write_text(CELLS.split("module fakeram7_64x256")[0] + ROW_SETUP_UNITS)
    sources = [Path(name).resolve() for name in ["rtl/clock_gate.sv", "rtl/row_setup.sv", "formal/row_setup_reads.sv"]]
    for name in sources:
        if not name.is_file():
            return f"missing file {name}"
    script = [f"read_slang --ignore-assertions --allow-use-before-declare --top row_setup cells.sv {sources[0]} "
              f"{sources[1]}",
              f"read_verilog -sv -formal {sources[2]}",
              f"chparam -set READ_RUN_MAX {longest} row_setup_reads",
              "prep -top row_setup_reads", "flatten", "setundef -undriven -anyseq", "memory_map", "opt_clean"]
    lines = ["[options]", "mode prove", "multiclock on", "", "[engines]", "abc pdr", "", "[script]"] + script
    lines += ["", "[files]", "cells.sv"]
    problem, took = run_sby(work, "proof", lines, seconds)
    if problem:
        return problem
    print(f"prove crossing: the row setup's table reads come in runs of {longest} cycles or fewer, "
          f"proved in {took:.0f} s")
    return None


def join_macro(side):
    macro = f"u_{side}_table.u_table.u_macro"
    lines = [f"connect -nounset -set \\macro_{pin}_{side} \\{macro}.{port}"
             for pin, port in (("ce", "ce_in"), ("we", "we_in"), ("addr", "addr_in"), ("wdata", "wd_in"))]
    lines.append(f"connect -nounset -set \\{macro}.joined_rdata \\macro_rdata_{side}")
    return lines


def prove(case_path, folder, seconds, edges, edges_max):
    case = json.loads(case_path.read_text())
    source = Path(case["file"])
    if source.name != "cfg_regs.sv" or not source.is_file():
        return f"expected an existing rtl/cfg_regs.sv, got {source}"
    text = source.read_text()
    if text.count(case["find"]) != 1:
        return f"'{case['find'].strip()}' occurs {text.count(case['find'])} times in {source}, expected once"
    work = folder / case_path.stem
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    mutant = text.replace(case["find"], case["replace"]).replace("module cfg_regs (", "module cfg_regs_mutant (")
    (work / "cfg_regs.sv").write_text(text)
    (work / "cfg_regs_mutant.sv").write_text(mutant)
    (work / "cells.sv").write_text(CELLS)
    files = [Path(name).resolve() for name in SOURCES + [MITER]]
    for name in files:
        if not name.is_file():
            return f"missing file {name}"

    # Both clocks and both resets are free in one global clock, under the miter's assumptions
    edges = case.get("ring_to_core_edges", edges)
    script = [f"read_verilog -sv {name}" for name in ["cells.sv", "cfg_regs.sv", "cfg_regs_mutant.sv"] + files[:-1]]
    script += [f"read_verilog -sv -formal {files[-1]}",
               f"chparam -set RING_TO_CORE_EDGES {edges} table_crossing_miter",
               f"chparam -set RING_TO_CORE_EDGES_MAX {edges_max} table_crossing_miter",
               "prep -top table_crossing_miter", "flatten"]
    script += join_macro("original") + join_macro("mutant")
    script += ["memory_map", "setundef -zero -init", "opt_clean"]
    lines = ["[options]", "mode prove", "multiclock on", "", "[engines]", "abc pdr", "", "[script]"] + script
    lines += ["", "[files]"] + ["cells.sv", "cfg_regs.sv", "cfg_regs_mutant.sv"] + [str(name) for name in files]
    problem, took = run_sby(work, "proof", lines, seconds)
    if problem:
        return problem
    print(f"prove crossing: {case_path.stem}: {case['mutant']}: proved in {took:.0f} s, "
          f"ring period of {edges} to {edges_max} core edges")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True, help="work folder, one folder a mutant")
    parser.add_argument("--seconds", type=int, default=1200, help="time-out of each proof")
    parser.add_argument("--edges", type=int, default=5, help="least core rising edges in a ring period")
    parser.add_argument("--edges-max", type=int, default=7, help="most core rising edges in a ring period")
    parser.add_argument("--read-runs", type=int, help="first prove the row setup's longest run of table reads")
    parser.add_argument("cases", type=Path, nargs="*", help="JSON files naming file, find, replace, mutant")
    arguments = parser.parse_args()
    failed = 0
    if arguments.read_runs is not None:
        problem = prove_read_runs(arguments.folder, arguments.seconds, arguments.read_runs)
        if problem:
            print(f"prove crossing: row setup reads: {problem}")
            failed += 1
    for case_path in arguments.cases:
        if not case_path.is_file():
            print(f"prove crossing: missing case {case_path}")
            failed += 1
            continue
        problem = prove(case_path, arguments.folder, arguments.seconds, arguments.edges, arguments.edges_max)
        if problem:
            print(f"prove crossing: {case_path.stem}: {problem}")
            failed += 1
    print(f"prove crossing: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
