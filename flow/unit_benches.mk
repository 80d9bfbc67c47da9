# Unit benches and mutant proofs for the survivors of the mutant draws. Include after flow/checks.mk.

# Each unit bench (tb/UNIT_unit_tb.sv) runs its unit alone, with no cycle count of the whole engine in it, so that
# added pipeline stages only need the RTL lists below kept up to date. Every bench must pass on the RTL. The bad
# inputs are the mutants in tests/cases/unit_mutants, each applied to a copy of its unit, and each bench must
# fail with its mutants. The five benches build and run in about 55 s.
UNIT_BENCH := build/unit_benches
UNIT_BENCHES := \
    --bench coord_gen=rtl/clock_gate.sv,rtl/mul_pipe.sv,rtl/recip_seed.sv,rtl/recip_norm.sv,rtl/coord_gen.sv \
    --bench resampler=rtl/clock_gate.sv,rtl/weight_gen.sv,rtl/resampler.sv \
    --bench fill_queues=rtl/clock_gate.sv,rtl/fill_queues.sv \
    --bench window_addr=rtl/clock_gate.sv,rtl/window_addr.sv \
    --bench table_crossing=rtl/sync_bit.sv,rtl/reset_sync.sv,rtl/clock_gate.sv,tb/models/fakeram7_64x256.sv,rtl/sram_64x256.sv,rtl/cfg_regs.sv,rtl/matrix_table.sv
# fill_queues_age.json names release 1.2's age compare after a pop, which release 2.0's fill queues no longer
# hold; tests/cases/unit_mutants_2_0 has the same threshold in the retimed compares.
UNIT_MUTANTS := $(sort $(filter-out tests/cases/unit_mutants/fill_queues_age.json,$(wildcard tests/cases/unit_mutants/*.json)) \
    $(wildcard tests/cases/unit_mutants_2_0/*.json) $(wildcard tests/cases/unit_mutants_2_1/*.json))
unit_benches = python3 flow/unit_benches.py --build '$(call bench_build,{folder},{top},{files},$(CELL_MODELS),)' \
    --folder $(UNIT_BENCH) $(UNIT_BENCHES)

# A mutant is proved equivalent when every register of its module takes the same next state, and every output
# the same value, as in the RTL from the same state and inputs. The bad input is a mutant that moves the fill's
# row address, which the proof must not pass.
MUTANT_PROOFS := $(sort $(wildcard tests/cases/mutant_proofs/*.json))
MUTANT_PROOFS_BAD := $(sort $(wildcard tests/cases/mutant_proofs_bad/*.json))

.PHONY: unit-benches unit-benches-bad mutant-proofs mutant-proofs-bad

unit-benches: $(CELL_MODELS)
	$(unit_benches)

unit-benches-bad: $(CELL_MODELS)
	$(unit_benches) --mutants $(UNIT_MUTANTS)

mutant-proofs:
	python3 flow/prove_mutants.py --folder build/mutant_proofs $(MUTANT_PROOFS)

mutant-proofs-bad:
	$(call expect_failure,python3 flow/prove_mutants.py --folder build/mutant_proofs_bad $(MUTANT_PROOFS_BAD))

# Release 2.0's retimed units beside release 1.2's, output for output (tests/cases/retime_lockstep/run.sh)
.PHONY: retime-lockstep retime-lockstep-bad
retime-lockstep: $(CELL_MODELS)
	bash tests/cases/retime_lockstep/run.sh THREADS=$(THREADS)

retime-lockstep-bad: $(CELL_MODELS)
	bash tests/cases/retime_lockstep/run.sh bad THREADS=$(THREADS)

OWN_CHECKS += unit-benches unit-benches-bad mutant-proofs mutant-proofs-bad retime-lockstep retime-lockstep-bad

# The table request survivor, table_seen never set, changes the core side of its crossing, so a proof runs on
# cfg_regs and matrix_table together: both clocks and both resets free in one global clock, with the stated ring
# clock (5 to 7 core edges a ring period), the row setup's longest run of table reads and the resets' minimum
# length as assumptions (formal/table_crossing_miter.sv). These targets are not among the own checks: the proof
# has not been decided (runs/table_crossing_proof.rst), and an undecided proof fails.
CROSSING_PROOFS := tests/cases/mutant_compare/table_seen.json
CROSSING_PROOFS_BAD := $(sort $(wildcard tests/cases/crossing_proofs_bad/*.json))
CROSSING_SECONDS ?= 3600
prove_crossing = python3 flow/prove_crossing.py --seconds $(CROSSING_SECONDS)

.PHONY: crossing-proofs crossing-proofs-bad

crossing-proofs:
	$(prove_crossing) --folder build/crossing_proofs --read-runs 16 $(CROSSING_PROOFS)

crossing-proofs-bad:
	$(call expect_failure,$(prove_crossing) --folder build/crossing_proofs_bad --read-runs 15 $(CROSSING_PROOFS_BAD))
	@grep -q "DONE (FAIL" build/crossing_proofs_bad/row_setup_reads/proof.log
	@for case in $(basename $(notdir $(CROSSING_PROOFS_BAD))); do \
	    grep -q "DONE (FAIL" build/crossing_proofs_bad/$$case/proof.log || { echo "$$case did not fail"; exit 1; }; done

# The row queue under a vertical downscale (tests/cases/row_queue_downscale, written by
# model/gen_row_queue_cases.py). The bench copy gets one more test from the patch beside the case, and the row
# queue probe and its profile by output row (tb/row_queue_profile.sv) are bound in. The run must pass, which
# holds the largest occupancy between the patch's least peak and the specification's 40. The bad input is the
# one-deep queue of make bench-queue-bad, whose occupancy never reaches the least peak.
DOWNSCALE_BENCH := build/bench_downscale
DOWNSCALE_PATCH := tests/cases/row_queue_downscale_test/eis_warp_tb.patch
DOWNSCALE_FILES = $(MACRO_MODELS) $(subst $(BENCH_COPY)/,$(DOWNSCALE_BENCH)/,$(call json_files,$(DESIGN),['bench']['files'])) \
    $(DOWNSCALE_BENCH)/tb/row_queue_probe.sv tb/row_queue_profile.sv
DOWNSCALE_RUN := +verilator+seed+1 +test=row_queue_downscale
downscale_bench = $(STAMP) $(DOWNSCALE_BENCH)/$(1)/bench.stamp --log $(DOWNSCALE_BENCH)/$(1)/build.log \
    --inputs $(2) $(DOWNSCALE_FILES) $(CELL_MODELS) --outputs $(DOWNSCALE_BENCH)/$(1)/obj/bench \
    -- '$(call bench_build,$(DOWNSCALE_BENCH)/$(1)/obj,eis_warp_tb,$(2) $(DOWNSCALE_FILES),$(CELL_MODELS),)'
downscale_run = $(DOWNSCALE_BENCH)/$(1)/obj/bench $(DOWNSCALE_RUN) +period_ns=$(BENCH_PERIOD) \
    >$(DOWNSCALE_BENCH)/$(1)/run.log 2>&1; grep "^row queue" $(DOWNSCALE_BENCH)/$(1)/run.log; \
    tail -n 6 $(DOWNSCALE_BENCH)/$(1)/run.log | grep -qx "BENCH PASS"

.PHONY: downscale-copy bench-queue-downscale bench-queue-downscale-bad

downscale-copy: bench-copy
	rm -rf $(DOWNSCALE_BENCH)/tb && mkdir -p $(DOWNSCALE_BENCH) && cp -r $(BENCH_COPY)/tb $(DOWNSCALE_BENCH)/
	patch -s -d $(DOWNSCALE_BENCH) -p1 --no-backup-if-mismatch <$(DOWNSCALE_PATCH)

bench-queue-downscale: downscale-copy $(CELL_MODELS)
	@$(call downscale_bench,release,$(RTL_FILES))
	$(call downscale_run,release)

bench-queue-downscale-bad: downscale-copy $(CELL_MODELS)
	python3 flow/compare_benches.py parameter --design $(DESIGN) --root . --output $(DOWNSCALE_BENCH)/depth_1_copy \
	    --name ROW_QUEUE_DEPTH --default 48 --value 1
	@$(call downscale_bench,depth_1,$(addprefix $(DOWNSCALE_BENCH)/depth_1_copy/,$(RTL_FILES)))
	$(call expect_failure,{ $(call downscale_run,depth_1); })
	@grep -q "records waited, expected 34 or more" $(DOWNSCALE_BENCH)/depth_1/run.log

OWN_CHECKS += bench-queue-downscale bench-queue-downscale-bad

# The same bound on an 8-sample chroma strip at 1.10 source rows a row (tests/cases/row_queue_downscale_narrow),
# where the newest record runs furthest ahead of the fill's current one. Its test comes from the patch beside the
# case, applied after the downscale patch to a copy of its own. The run must reach 38 records and stay within 40;
# the bad input is again the one-deep queue.
NARROW_BENCH := build/bench_downscale_narrow
NARROW_PATCH := tests/cases/row_queue_downscale_narrow_test/eis_warp_tb.patch
NARROW_FILES = $(subst $(DOWNSCALE_BENCH)/,$(NARROW_BENCH)/,$(DOWNSCALE_FILES))
narrow_bench = $(STAMP) $(NARROW_BENCH)/$(1)/bench.stamp --log $(NARROW_BENCH)/$(1)/build.log \
    --inputs $(2) $(NARROW_FILES) $(CELL_MODELS) --outputs $(NARROW_BENCH)/$(1)/obj/bench \
    -- '$(call bench_build,$(NARROW_BENCH)/$(1)/obj,eis_warp_tb,$(2) $(NARROW_FILES),$(CELL_MODELS),)'
narrow_run = $(NARROW_BENCH)/$(1)/obj/bench +verilator+seed+1 +test=row_queue_downscale_narrow +period_ns=$(BENCH_PERIOD) \
    >$(NARROW_BENCH)/$(1)/run.log 2>&1; grep "^row queue" $(NARROW_BENCH)/$(1)/run.log; \
    tail -n 6 $(NARROW_BENCH)/$(1)/run.log | grep -qx "BENCH PASS"

.PHONY: narrow-copy bench-queue-downscale-narrow bench-queue-downscale-narrow-bad

narrow-copy: bench-copy
	rm -rf $(NARROW_BENCH)/tb && mkdir -p $(NARROW_BENCH) && cp -r $(BENCH_COPY)/tb $(NARROW_BENCH)/
	patch -s -d $(NARROW_BENCH) -p1 --no-backup-if-mismatch <$(DOWNSCALE_PATCH)
	patch -s -d $(NARROW_BENCH) -p1 --no-backup-if-mismatch <$(NARROW_PATCH)

bench-queue-downscale-narrow: narrow-copy $(CELL_MODELS)
	@$(call narrow_bench,release,$(RTL_FILES))
	$(call narrow_run,release)

bench-queue-downscale-narrow-bad: narrow-copy $(CELL_MODELS)
	python3 flow/compare_benches.py parameter --design $(DESIGN) --root . --output $(NARROW_BENCH)/depth_1_copy \
	    --name ROW_QUEUE_DEPTH --default 48 --value 1
	@$(call narrow_bench,depth_1,$(addprefix $(NARROW_BENCH)/depth_1_copy/,$(RTL_FILES)))
	$(call expect_failure,{ $(call narrow_run,depth_1); })
	@grep -q "records waited, expected 38 or more" $(NARROW_BENCH)/depth_1/run.log

OWN_CHECKS += bench-queue-downscale-narrow bench-queue-downscale-narrow-bad

# Bench cases of the write-response guard (Interface, AXI write port) and of the AXI valids in a core reset
# (Interface, Resets). The patches in tests/cases/eco_trial_response_test, response_guard_test and valids_reset_test
# add their tests to one copy of the bench, which is built on this RTL and on mutant copies of it made by
# flow/mutant_copy.py. Each run takes a fixed seed and ends in BENCH PASS or fails.
ECO_TRIAL_BENCH := build/bench_eco_trial
ECO_TRIAL_TESTS := tests/cases/eco_trial_response_test/eis_warp_tb.patch tests/cases/response_guard_test/eis_warp_tb.patch \
    tests/cases/valids_reset_test/eis_warp_tb.patch
ECO_TRIAL_FILES = $(MACRO_MODELS) $(subst $(BENCH_COPY)/,$(ECO_TRIAL_BENCH)/,$(call json_files,$(DESIGN),['bench']['files']))
response_bench = $(STAMP) $(1)/bench.stamp --log $(1)/build.log --inputs $(2) $(ECO_TRIAL_FILES) $(CELL_MODELS) \
    --outputs $(1)/obj/bench -- '$(call bench_build,$(1)/obj,eis_warp_tb,$(2) $(ECO_TRIAL_FILES),$(CELL_MODELS),)'
response_run = $(1)/obj/bench +verilator+seed+1 +test=$(2) +seed=14 +period_ns=$(BENCH_PERIOD) >$(1)/$(2).log 2>&1; \
    grep -E "^(extra write|stray|frame [0-9]+ done|valids|ERROR)" $(1)/$(2).log; tail -n 6 $(1)/$(2).log | grep -qx "BENCH PASS"
mutant_bench = python3 flow/mutant_copy.py $(2) $(1) && $(call response_bench,$(1),$(addprefix $(1)/,$(RTL_FILES)))

.PHONY: eco-trial-copy eco-trial-main eco-trial-builds bench-eco-trial bench-response-guard

eco-trial-copy: bench-copy
	rm -rf $(ECO_TRIAL_BENCH)/tb && mkdir -p $(ECO_TRIAL_BENCH) && cp -r $(BENCH_COPY)/tb $(ECO_TRIAL_BENCH)/
	for test in $(ECO_TRIAL_TESTS); do patch -s -d $(ECO_TRIAL_BENCH) -p1 --no-backup-if-mismatch <$$test || exit 1; done

eco-trial-main: eco-trial-copy $(CELL_MODELS)
	@$(call response_bench,$(ECO_TRIAL_BENCH)/main,$(RTL_FILES))

# eco_response must pass on this RTL with the exact output, write_error alone and a clean frame after it, and
# response_guard with a stray at each meeting point of the packer's count. Their bad input is this RTL without the
# guard (tests/cases/response_unguarded), which counts every response: a stray with no burst addressed wraps the
# count, that frame hangs, and the bench reports it at its frame time-out.
UNGUARDED_CASE := tests/cases/response_unguarded/every_response_counted.json

eco-trial-builds: eco-trial-main
	@$(call mutant_bench,$(ECO_TRIAL_BENCH)/unguarded,$(UNGUARDED_CASE))

bench-eco-trial: eco-trial-builds
	@echo "$@: this RTL"
	$(call response_run,$(ECO_TRIAL_BENCH)/main,eco_response)
	@echo "$@: the RTL without the guard"
	$(call expect_failure,{ $(call response_run,$(ECO_TRIAL_BENCH)/unguarded,eco_response); })
	@grep -q "not done after" $(ECO_TRIAL_BENCH)/unguarded/eco_response.log

bench-response-guard: eco-trial-builds
	@echo "$@: this RTL"
	$(call response_run,$(ECO_TRIAL_BENCH)/main,response_guard)
	@echo "$@: the RTL without the guard"
	$(call expect_failure,{ $(call response_run,$(ECO_TRIAL_BENCH)/unguarded,response_guard); })
	@grep -q "not done after" $(ECO_TRIAL_BENCH)/unguarded/response_guard.log

OWN_CHECKS += bench-eco-trial bench-response-guard

# The guard's own mutants (tests/cases/response_guard_mutants), each on a copy of rtl/: response_guard must fail
# with every one. No run of the sign-off bench drives a stray response, so the sign-off draws would leave these
# as survivors. Five builds and runs take about ten minutes, so CI leaves them to make signoff.
GUARD_MUTANTS := $(sort $(wildcard tests/cases/response_guard_mutants/*.json))

.PHONY: bench-response-guard-mutants

bench-response-guard-mutants: eco-trial-copy $(CELL_MODELS)
	@missed=0; for case in $(GUARD_MUTANTS); do \
	    export name=$$(basename $$case .json); \
	    $(call mutant_bench,$(ECO_TRIAL_BENCH)/mutants/$$name,$$case) || exit 1; \
	    if { $(call response_run,$(ECO_TRIAL_BENCH)/mutants/$$name,response_guard); } >/dev/null; then \
	        echo "$@: $$name: response_guard passes"; missed=$$((missed + 1)); \
	    else \
	        echo "$@: $$name: response_guard fails: $$(grep -m1 '^ERROR' $(ECO_TRIAL_BENCH)/mutants/$$name/response_guard.log)"; \
	    fi; \
	done; \
	echo "$@: $$(( $(words $(GUARD_MUTANTS)) - missed )) of $(words $(GUARD_MUTANTS)) mutants caught"; [ $$missed -eq 0 ]

OWN_CHECKS += bench-response-guard-mutants

# A stray response while every addressed burst still has data to send, on frames of tests/cases/narrow_4k: 14 edges
# after the start with four bursts addressed and no beat sent, and mid-frame with a burst's last beat held by the
# data channel. No burst is waiting then, so frame_done must still come after the frame's 326 responses, with
# write_error. The bad inputs are the compare that takes every addressed burst as waiting and the one that leaves
# out a last beat held in the port register (tests/cases/response_early_bad). Each must end a frame early, which
# only the frames with slow responses after the stray can show.
EARLY_BENCH := build/bench_response_early
EARLY_MUTANTS := $(sort $(wildcard tests/cases/response_early_bad/*.json))

.PHONY: bench-response-early bench-response-early-bad

bench-response-early: eco-trial-main
	$(call response_run,$(ECO_TRIAL_BENCH)/main,response_early)

bench-response-early-bad: eco-trial-copy $(CELL_MODELS)
	@for case in $(EARLY_MUTANTS); do \
	    export name=$$(basename $$case .json); \
	    $(call mutant_bench,$(EARLY_BENCH)/$$name,$$case) || exit 1; \
	    if { $(call response_run,$(EARLY_BENCH)/$$name,response_early); } >/dev/null; then \
	        echo "$@: $$name: response_early passes"; exit 1; \
	    fi; \
	    grep -m1 "frame_done after [0-9]* of 326 write responses" $(EARLY_BENCH)/$$name/response_early.log || \
	        { echo "$@: $$name: response_early fails without ending a frame early"; exit 1; }; \
	done
	@echo "$@: response_early failed every bad input, as it must"

OWN_CHECKS += bench-response-early bench-response-early-bad

# ARVALID, AWVALID and WVALID at a core reset that falls between two edges, each held at 1 by its ready
# beforehand: all three must be 0 from the fall and at every edge while core_rst_n is low, and a committed frame
# must then run clean. Each bad input takes one valid's gate out (tests/cases/valids_reset_bad), and the run must
# name that valid.
VALIDS_BENCH := build/bench_valids_reset
VALIDS_MUTANTS := $(sort $(wildcard tests/cases/valids_reset_bad/*.json))

.PHONY: bench-valids-reset bench-valids-reset-bad

bench-valids-reset: eco-trial-main
	$(call response_run,$(ECO_TRIAL_BENCH)/main,valids_reset)

bench-valids-reset-bad: eco-trial-copy $(CELL_MODELS)
	@for case in $(VALIDS_MUTANTS); do \
	    export name=$$(basename $$case .json); \
	    valid=axi_$${name%_ungated}; \
	    $(call mutant_bench,$(VALIDS_BENCH)/$$name,$$case) || exit 1; \
	    if { $(call response_run,$(VALIDS_BENCH)/$$name,valids_reset); } >/dev/null; then \
	        echo "$@: $$name: valids_reset passes"; exit 1; \
	    fi; \
	    grep -m1 "$$valid is 1 with core_rst_n low" $(VALIDS_BENCH)/$$name/valids_reset.log || \
	        { echo "$@: $$name: valids_reset fails without naming $$valid"; exit 1; }; \
	done
	@echo "$@: valids_reset failed every bad input, as it must"

OWN_CHECKS += bench-valids-reset bench-valids-reset-bad
