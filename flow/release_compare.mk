# Release 2.0 against release 1.2, run for run on one bench. Include after flow/checks.mk.

RELEASE_1_2_COMMIT := b0d5632
RELEASE_1_2 := build/release_1_2
RELEASE_COMPARE := build/release_compare
COMPARE_SCRIPT := python3 flow/compare_benches.py

release_list = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))$(2)))")
RELEASE_1_2_RTL = $(shell cat $(RELEASE_1_2)/files.txt)
RELEASE_SPLIT := $(RELEASE_COMPARE)/split_copy
RELEASE_SPLIT_PATCH := tests/cases/release_compare_bad/write_split_2k.patch
RELEASE_SPLIT_RTL = $(addprefix $(RELEASE_SPLIT)/,$(RTL_FILES))
RELEASE_DEPTH_1 := $(RELEASE_COMPARE)/depth_1_copy
RELEASE_DEPTH_1_RTL = $(addprefix $(RELEASE_DEPTH_1)/,$(RTL_FILES))
COMPARE_BENCH_FILES = $(MACRO_MODELS) $(call release_list,$(DESIGN),['bench']['files']) $(BENCH_COPY)/tb/port_record.sv

# Bench of the build $(1) from the RTL files $(2)
compare_build = $(STAMP) $(RELEASE_COMPARE)/$(1)/bench.stamp --log $(RELEASE_COMPARE)/$(1)/build.log \
    --inputs $(2) $(COMPARE_BENCH_FILES) $(CELL_MODELS) --outputs $(RELEASE_COMPARE)/$(1)/obj/bench \
    -- '$(call bench_build,$(RELEASE_COMPARE)/$(1)/obj,eis_warp_tb,$(2) $(COMPARE_BENCH_FILES),$(CELL_MODELS),)'

# Every run on the builds $(2), the first the reference, logs, records and moves.txt in $(1). It exits 1 on a
# transfer that differs in content or order between runs that all pass, and 2 on a run that fails or cannot run.
compare_runs = $(COMPARE_SCRIPT) benches --design $(DESIGN) --jobs $(THREADS) --folder $(RELEASE_COMPARE)/$(1) \
    --args '$(BENCH_RUN_ARGS)' --report '$(BENCH_REPORT_LINES)' \
    $(foreach build,$(2),--bench $(build)=$(RELEASE_COMPARE)/$(build)/obj/bench)

.PHONY: release-1-2 release-compare release-compare-bad release-compare-delay mutant-compare

# Release 1.2's RTL is rtl/ of its commit, listed in the order of that commit's design.json. It needs no patch,
# since its eco/ holds only the bench's. Both builds take the bench of design.json (make bench-copy) with the
# port record bound in, and both run at design.json's period. Every run must pass on both, and each port stream
# (read and write addresses, write data with strobes, read beats, responses, frame done, resets and ring output)
# must carry the same transfers in the same order. Cycle stamps may move, and moves.txt gives each stream's
# moves run by run. The bad input writes bursts split at 2 KB instead of 4 KB: every run passes, but the write
# addresses and beats differ.
#
# release-compare-delay is not a check. Its candidate is a one-deep row queue, which only delays the engine, and
# it shows what a delay does to the runs whose bench acts at fixed times: the axi run's error responses and the
# reset runs' resets then meet other transfers, so those four runs differ in content and the target fails.

release-1-2:
	$(COMPARE_SCRIPT) release --commit $(RELEASE_1_2_COMMIT) --paths rtl --design design.json --root . \
	    --output $(RELEASE_1_2)

release-compare: release-1-2 bench-copy $(CELL_MODELS)
	@$(call compare_build,release_1_2,$(RELEASE_1_2_RTL))
	@$(call compare_build,head,$(RTL_FILES))
	$(call compare_runs,runs,release_1_2 head)

release-compare-bad: release-1-2 bench-copy $(CELL_MODELS)
	rm -rf $(RELEASE_SPLIT) && mkdir -p $(RELEASE_SPLIT) && cp --parents $(RTL_FILES) $(RELEASE_SPLIT)/
	patch -s -d $(RELEASE_SPLIT) -p1 --no-backup-if-mismatch <$(RELEASE_SPLIT_PATCH)
	@$(call compare_build,release_1_2,$(RELEASE_1_2_RTL))
	@$(call compare_build,split,$(RELEASE_SPLIT_RTL))
	$(call expect_failure,{ $(call compare_runs,runs_bad,release_1_2 split); [ $$? -ne 1 ]; })

release-compare-delay: release-1-2 bench-copy $(CELL_MODELS)
	$(COMPARE_SCRIPT) parameter --design $(DESIGN) --root . --output $(RELEASE_DEPTH_1) \
	    --name ROW_QUEUE_DEPTH --default 48 --value 1
	@$(call compare_build,release_1_2,$(RELEASE_1_2_RTL))
	@$(call compare_build,depth_1,$(RELEASE_DEPTH_1_RTL))
	$(call compare_runs,runs_delay,release_1_2 depth_1)

# mutant-compare is not a check either. It runs the twelve runs on this RTL and on a copy with the table
# request's surviving mutant (tests/cases/mutant_compare), which must leave every port stream as it is, with no
# stamp moved, for the argument that the mutant is equivalent at the ports.
MUTANT_COMPARE_CASE := tests/cases/mutant_compare/table_seen.json
MUTANT_COPY := $(RELEASE_COMPARE)/table_seen_copy

mutant-compare: bench-copy $(CELL_MODELS)
	rm -rf $(MUTANT_COPY) && mkdir -p $(MUTANT_COPY) && cp --parents $(RTL_FILES) $(MUTANT_COPY)/
	python3 -c "import json, sys; case = json.load(open(sys.argv[1])); path = sys.argv[2] + '/' + case['file']; \
	    text = open(path).read(); assert text.count(case['find']) == 1, 'the mutant does not apply'; \
	    open(path, 'w').write(text.replace(case['find'], case['replace']))" $(MUTANT_COMPARE_CASE) $(MUTANT_COPY)
	@$(call compare_build,head,$(RTL_FILES))
	@$(call compare_build,table_seen,$(addprefix $(MUTANT_COPY)/,$(RTL_FILES)))
	$(call compare_runs,runs_table_seen,head table_seen)
	@grep -q ", 0 streams moved$$" $(RELEASE_COMPARE)/runs_table_seen/moves.txt

OWN_CHECKS += release-compare release-compare-bad

# The bench with the gate probe bound in (tb/gate_probe.sv). Each register file whose entries got their own
# clock gates in release 1.2 is compared in every cycle with a shadow copy on the free-running clock, written
# by release 1.1's rule, so a gate that misses a write or opens on an entry in use shows as a difference. The
# probe reaches inside the design, so sign-off's bench leaves it out. Every run must pass on the RTL. The bad
# input is a copy whose clock gate wrapper keeps the gate named by +gate_cut closed outside reset. For each
# line of the cut list the named run must fail with a difference in the named entry. Those runs stop at the
# first difference (+gate_stop), since some cuts hang the design. With four threads and an empty build folder
# bench-gates takes about 80 s (core_reset is 30 s of it) and bench-gates-bad about 45 s, so CI runs both whole.
GATE_BENCH := build/bench_gates
GATE_BENCH_FILES = $(MACRO_MODELS) $(call release_list,$(DESIGN),['bench']['files']) tb/gate_probe.sv
GATE_CUT := $(GATE_BENCH)/gate_cut_copy
GATE_CUT_PATCH := tests/cases/gate_probe_bad/gate_cut.patch
GATE_CUT_LIST := tests/cases/gate_probe_bad/cuts.txt
GATE_CUT_RTL = $(addprefix $(GATE_CUT)/,$(RTL_FILES))
gate_bench = $(STAMP) $(GATE_BENCH)/$(1)/bench.stamp --log $(GATE_BENCH)/$(1)/build.log \
    --inputs $(2) $(GATE_BENCH_FILES) $(CELL_MODELS) --outputs $(GATE_BENCH)/$(1)/obj/bench \
    -- '$(call bench_build,$(GATE_BENCH)/$(1)/obj,eis_warp_tb,$(2) $(GATE_BENCH_FILES),$(CELL_MODELS),)'
gate_runs = python3 flow/bench_runs.py --bench $(GATE_BENCH)/$(1)/obj/bench --design $(DESIGN) \
    --folder $(GATE_BENCH)/$(2) --args "$(BENCH_RUN_ARGS) $(3)" --jobs $(THREADS) --show "^gate (cut|probe)"

.PHONY: bench-gates bench-gates-bad

bench-gates: bench-copy $(CELL_MODELS)
	@$(call gate_bench,release,$(RTL_FILES))
	$(call gate_runs,release,release,)

bench-gates-bad: bench-copy $(CELL_MODELS)
	rm -rf $(GATE_CUT) $(GATE_BENCH)/gate_cut/runs && mkdir -p $(GATE_CUT) && cp --parents $(RTL_FILES) $(GATE_CUT)/
	patch -s -d $(GATE_CUT) -p1 --no-backup-if-mismatch <$(GATE_CUT_PATCH)
	@$(call gate_bench,gate_cut,$(GATE_CUT_RTL))
	@grep -v '^#' $(GATE_CUT_LIST) >$(GATE_BENCH)/gate_cut/cuts.txt
	@while read -r gate test entry; do \
	    $(call gate_runs,gate_cut,gate_cut/runs/$$gate,+gate_cut=$$gate +gate_stop) --tests $$test \
	    --expect-failure "^ERROR.*gate probe: $$entry holds" || exit 1; done <$(GATE_BENCH)/gate_cut/cuts.txt
	@echo "$@: the probe reported each of the $$(wc -l <$(GATE_BENCH)/gate_cut/cuts.txt) cut gates"

OWN_CHECKS += bench-gates bench-gates-bad
