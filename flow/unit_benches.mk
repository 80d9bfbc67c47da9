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

# Bench cases of the write-response guard (a write response with no burst due, eco/trial/README.rst), from the
# patches in tests/cases/eco_trial_response_test and tests/cases/response_guard_test, built on this RTL and on
# release 2.1's RTL, which is this RTL with the trial's patch taken back out. eco_response must pass on this RTL
# with the exact output, write_error alone, and a clean frame after it; response_guard must pass with a stray
# response at each meeting point of the design review. The bad input of both is release 2.1's RTL, where the
# first frame with a stray hangs and the bench reports it at its frame time-out.
ECO_TRIAL_BENCH := build/bench_eco_trial
ECO_TRIAL_PATCH ?= eco/trial/response_count.patch
ECO_TRIAL_TESTS := tests/cases/eco_trial_response_test/eis_warp_tb.patch tests/cases/response_guard_test/eis_warp_tb.patch
ECO_TRIAL_FILES = $(MACRO_MODELS) $(subst $(BENCH_COPY)/,$(ECO_TRIAL_BENCH)/,$(call json_files,$(DESIGN),['bench']['files']))
eco_trial_bench = $(STAMP) $(ECO_TRIAL_BENCH)/$(1)/bench.stamp --log $(ECO_TRIAL_BENCH)/$(1)/build.log \
    --inputs $(2) $(ECO_TRIAL_FILES) $(CELL_MODELS) --outputs $(ECO_TRIAL_BENCH)/$(1)/obj/bench \
    -- '$(call bench_build,$(ECO_TRIAL_BENCH)/$(1)/obj,eis_warp_tb,$(2) $(ECO_TRIAL_FILES),$(CELL_MODELS),)'
eco_trial_run = $(ECO_TRIAL_BENCH)/$(1)/obj/bench +verilator+seed+1 +test=$(2) +seed=14 +period_ns=$(BENCH_PERIOD) \
    >$(ECO_TRIAL_BENCH)/$(1)/$(2).log 2>&1; grep -E "^(extra write|stray|frame [0-9]+ done|ERROR)" $(ECO_TRIAL_BENCH)/$(1)/$(2).log; \
    tail -n 6 $(ECO_TRIAL_BENCH)/$(1)/$(2).log | grep -qx "BENCH PASS"

# Release 2.1's RTL: this RTL with the trial's patch reversed, which must apply cleanly
RELEASE_2_1_RTL := $(ECO_TRIAL_BENCH)/release_2_1
release_2_1_rtl = rm -rf $(RELEASE_2_1_RTL) && mkdir -p $(RELEASE_2_1_RTL) && cp -r rtl $(RELEASE_2_1_RTL)/ && \
    patch -R -s -d $(RELEASE_2_1_RTL) -p1 --no-backup-if-mismatch <$(ECO_TRIAL_PATCH)

.PHONY: eco-trial-copy eco-trial-builds bench-eco-trial bench-response-guard bench-response-early

eco-trial-copy: bench-copy
	test -f $(ECO_TRIAL_PATCH)
	rm -rf $(ECO_TRIAL_BENCH)/tb && mkdir -p $(ECO_TRIAL_BENCH) && cp -r $(BENCH_COPY)/tb $(ECO_TRIAL_BENCH)/
	for test in $(ECO_TRIAL_TESTS); do patch -s -d $(ECO_TRIAL_BENCH) -p1 --no-backup-if-mismatch <$$test || exit 1; done

eco-trial-builds: eco-trial-copy $(CELL_MODELS)
	$(release_2_1_rtl)
	@$(call eco_trial_bench,main,$(RTL_FILES))
	@$(call eco_trial_bench,release_2_1,$(addprefix $(RELEASE_2_1_RTL)/,$(RTL_FILES)))

bench-eco-trial: eco-trial-builds
	@echo "$@: this RTL"
	$(call eco_trial_run,main,eco_response)
	@echo "$@: release 2.1's RTL"
	$(call expect_failure,{ $(call eco_trial_run,release_2_1,eco_response); })
	@grep -q "not done after" $(ECO_TRIAL_BENCH)/release_2_1/eco_response.log

bench-response-guard: eco-trial-builds
	@echo "$@: this RTL"
	$(call eco_trial_run,main,response_guard)
	@echo "$@: release 2.1's RTL"
	$(call expect_failure,{ $(call eco_trial_run,release_2_1,response_guard); })
	@grep -q "not done after" $(ECO_TRIAL_BENCH)/release_2_1/response_guard.log

OWN_CHECKS += bench-eco-trial bench-response-guard

# The guard's own mutants (tests/cases/response_guard_mutants), each on a copy of rtl/: response_guard must fail
# with every one. No run of the sign-off bench drives a stray response, so the sign-off draws would leave these
# as survivors. Five builds and runs take about ten minutes, so CI leaves them to make signoff.
GUARD_MUTANTS := $(sort $(wildcard tests/cases/response_guard_mutants/*.json))

.PHONY: bench-response-guard-mutants

bench-response-guard-mutants: eco-trial-copy $(CELL_MODELS)
	@missed=0; for case in $(GUARD_MUTANTS); do \
	    export name=$$(basename $$case .json); \
	    python3 flow/mutant_copy.py $$case $(ECO_TRIAL_BENCH)/mutants/$$name || exit 1; \
	    $(call eco_trial_bench,mutants/$$name,$(addprefix $(ECO_TRIAL_BENCH)/mutants/$$name/,$(RTL_FILES))) || exit 1; \
	    if { $(call eco_trial_run,mutants/$$name,response_guard); } >/dev/null; then \
	        echo "$@: $$name: response_guard passes"; missed=$$((missed + 1)); \
	    else \
	        echo "$@: $$name: response_guard fails: $$(grep -m1 '^ERROR' $(ECO_TRIAL_BENCH)/mutants/$$name/response_guard.log)"; \
	    fi; \
	done; \
	echo "$@: $$(( $(words $(GUARD_MUTANTS)) - missed )) of $(words $(GUARD_MUTANTS)) mutants caught"; [ $$missed -eq 0 ]

OWN_CHECKS += bench-response-guard-mutants

# A stray response while every addressed burst still has data to send is counted as a burst's response, so
# frame_done comes before the last burst's own response (design review, write-response guard). The case fails
# on this RTL and is not among the own checks.
bench-response-early: eco-trial-builds
	$(call eco_trial_run,main,response_early)
