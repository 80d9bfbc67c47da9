# Tool commands of the flow: gatesyn synthesizes, laypnr lays out, eqcheck proves, openroad draws, klayout streams,
# verilator builds the bench, with or without a waveform dump

# Synthesis into the folder $(1)
SYNTH_FILES := tools/synth.tcl
synthesize = gatesyn tools/synth.tcl "out=$(1)" top=$(TOP) "files=$(RTL_FILES)" sdc=constraints/func.sdc \
    "libs=$(LIB_FILES)" "lefs=$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" "params=WEIGHT_BITS=$(WEIGHT_BITS)" threads=$(THREADS)

# Synthesis of the RTL files $(2) into the folder $(1) with the cells $(3) alone, for a metal-only ECO
synthesize_only = gatesyn tools/synth.tcl "out=$(1)" top=$(TOP) "files=$(2)" sdc=constraints/func.sdc \
    "libs=$(LIB_FILES)" "lefs=$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" "params=WEIGHT_BITS=$(WEIGHT_BITS)" \
    threads=$(THREADS) "only=$(3)"

# Layout step: the script $(1), judged at its end by the checks $(2). Under --no-guess laypnr also stops
# at a constraint that matches nothing, and at anything else that it would drop or guess.
LAYOUT_FILES := tools/run_step.tcl
layout = STEP_SCRIPT=$(1) STEP_CHECKS="$(2)" laypnr --no-guess -threads $(THREADS) -exit tools/run_step.tcl
# A layout step with the slow and the fast corner loaded. laypnr warns (STA-1556) at every command that names
# no corner and then takes the first, the slow one; the step scripts name the corner wherever it matters.
# Its router also reports the M5 density rules of the technology LEF as unheld (DRT-9890): density is
# left to the layout deck, and the router's own spacing checks still run.
layout_corners = STEP_SCRIPT=$(1) STEP_CHECKS="$(2)" laypnr --no-guess --allow STA-1556,DRT-9890 \
    -threads $(THREADS) -exit tools/run_step.tcl
# The same, for a step that times a routed design on estimated wires on purpose (STA-9774)
layout_estimates = STEP_SCRIPT=$(1) STEP_CHECKS="$(2)" laypnr --no-guess --allow STA-1556,DRT-9890,STA-9774 \
    -threads $(THREADS) -exit tools/run_step.tcl

# Bench of the top $(2) from the files $(3) and the cell library $(4), built with a waveform dump into the folder $(1)
trace_bench = verilator --binary --timing --trace-vcd -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
    --top-module $(2) --Mdir $(1) -o bench $(3) $(addprefix -v ,$(4))

# Bench of the top $(2) from the files $(3) and the cell library $(4), with the defines $(5), built into the folder
# $(1) with sign-off's time unit and random start values. Without --timescale the bench takes the cell models'
# 1ns/10ps, its core clock's half period of 0.4717 ns becomes 0.47 ns, and the core reset run then fails on ring
# edges that meet core edges. Each run gets BENCH_RUN_ARGS ahead of its plusargs, as in sign-off's bench check.
bench_build = verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module $(2) --Mdir $(1) -o bench $(addprefix -D,$(5)) $(3) \
    $(addprefix -v ,$(4))
BENCH_RUN_ARGS := +verilator+seed+1
# Lines that a bench binary adds after the run
BENCH_REPORT_LINES := ^- (S i m u l a t i o n|Verilator:|[^ ]+:[0-9]+: Verilog .finish)

# A layout step on a design read from DEF alone, without libraries, such as the ECO's scratch route. Its global
# router then says that timing is not available and routes every net alike (GRT-0300), which is the intent.
layout_untimed = STEP_SCRIPT=$(1) STEP_CHECKS="$(2)" laypnr --no-guess --allow GRT-0300,DRT-9890 \
    -threads $(THREADS) -exit tools/run_step.tcl

# Timing model written by the script $(1). The model leaves out path exceptions with -through or -to, and
# laypnr says so (LPN-0006); the constraints that go with the model carry those exceptions.
timing_model = STEP_SCRIPT=$(1) STEP_CHECKS="" laypnr --no-guess --allow LPN-0006 -threads $(THREADS) -exit tools/run_step.tcl

# Picture of a DEF
draw = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1)

# GDS of the DEF $(1), written to $(2) by KLayout
stream = klayout -zz -rd design=$(1) -rd out=$(2) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd "lefs=$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd "cells=$(GDS_FILES)" -r flow/def2gds.py

# Equivalence of the netlist $(2) with the RTL, in the folder $(1)
EQUIVALENCE_FILES := tools/eqcheck_job.py
reference = gatesyn ref --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) -G WEIGHT_BITS=$(WEIGHT_BITS) \
    --remove-port scan_out --findings $(1)/findings.txt -o $(1)/ref.v $(RTL_FILES)
equivalence = python3 tools/eqcheck_job.py --folder $(1)/run --reference $(1)/ref.v --netlist $(2) \
    --stages $(BUILD)/synth/stages --findings $(1)/findings.txt --lib $(LIB_FILES) --clock core_clk ring_clk \
    --remove-port scan_out --constant scan_en=0 --threads $(THREADS) && cd "$$(realpath $(1))/run" && eqcheck --config job.yaml

# True when the equivalence log $(1) ends in a proven difference, not a time-out or a crash
equivalence_differs = grep "Verdict: NOT-EQUIVALENT" $(1)

# The cone netlists $(2) (golden) and $(3) proved equal output by output, in the folder $(1)
equivalence_cones = python3 tools/eqcheck_cone_job.py --folder $(1) --golden $(2) --netlist $(3) --lib $(LIB_FILES) \
    --threads $(THREADS) && cd "$$(realpath $(1))" && eqcheck --config job.yaml
# Passes only when the report in the folder $(1) has every point proved and the run's exit status $(2) is 0.
# Lines start with the label $(3); the reference $(4), if given, names the golden's registers.
equivalence_points = python3 tools/eqcheck_points.py --report $(1)/report.json --exit-code $(2) --label $(3) \
    $(if $(4),--reference $(4))

# The tools that the flow needs on PATH
FLOW_TOOLS := gatesyn laypnr eqcheck openroad klayout
check-tools:
	@for tool in $(FLOW_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
