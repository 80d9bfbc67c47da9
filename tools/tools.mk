# Tool commands of the flow: gatesyn synthesizes, laypnr lays out, eqcheck proves, openroad draws

# Synthesis into the folder $(1)
SYNTH_FILES := tools/synth.tcl
synthesize = gatesyn tools/synth.tcl "out=$(1)" top=$(TOP) "files=$(RTL_FILES)" sdc=constraints/func.sdc \
    "libs=$(LIB_FILES)" "lefs=$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" "params=WEIGHT_BITS=$(WEIGHT_BITS)" threads=$(THREADS)

# Layout step: the script $(1), judged at its end by the checks $(2). Under --no-guess laypnr also stops
# at a constraint that matches nothing, and at anything else that it would drop or guess.
LAYOUT_FILES := tools/run_step.tcl
layout = STEP_SCRIPT=$(1) STEP_CHECKS="$(2)" laypnr --no-guess -threads $(THREADS) -exit tools/run_step.tcl

# Picture of a DEF
draw = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1)

# Equivalence of the netlist $(2) with the RTL, in the folder $(1)
EQUIVALENCE_FILES := tools/eqcheck_job.py
reference = gatesyn ref --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) -G WEIGHT_BITS=$(WEIGHT_BITS) \
    --remove-port scan_out --findings $(1)/findings.txt -o $(1)/ref.v $(RTL_FILES)
equivalence = python3 tools/eqcheck_job.py --folder $(1)/run --reference $(1)/ref.v --netlist $(2) \
    --stages $(BUILD)/synth/stages --findings $(1)/findings.txt --lib $(LIB_FILES) --clock core_clk ring_clk \
    --remove-port scan_out --constant scan_en=0 --threads $(THREADS) && cd "$$(realpath $(1))/run" && eqcheck --config job.yaml

# The tools that the flow needs on PATH
FLOW_TOOLS := gatesyn laypnr eqcheck openroad
check-tools:
	@for tool in $(FLOW_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
