# Unit benches and mutant proofs for the survivors of release 1.2's mutant draws. Include after flow/checks.mk.

# Each unit bench (tb/UNIT_unit_tb.sv) runs its unit alone, with no cycle count of the whole engine in it, so that
# added pipeline stages only need the RTL lists below kept up to date. Every bench must pass on the RTL. The bad
# inputs are the mutants in tests/cases/unit_mutants, each applied to a copy of its unit, and each bench must
# fail with its mutants. The three benches build and run in about 30 s.
UNIT_BENCH := build/unit_benches
UNIT_BENCHES := \
    --bench coord_gen=rtl/clock_gate.sv,rtl/mul_pipe.sv,rtl/recip_seed.sv,rtl/recip_norm.sv,rtl/coord_gen.sv \
    --bench resampler=rtl/clock_gate.sv,rtl/weight_gen.sv,rtl/resampler.sv \
    --bench fill_queues=rtl/clock_gate.sv,rtl/fill_queues.sv
UNIT_MUTANTS := $(sort $(wildcard tests/cases/unit_mutants/*.json))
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

OWN_CHECKS += unit-benches unit-benches-bad mutant-proofs mutant-proofs-bad
