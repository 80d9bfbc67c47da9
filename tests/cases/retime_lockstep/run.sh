#!/usr/bin/env bash
# Lockstep unit benches of release 2.0's retimed units against release 1.2's: run from the top of the tree as
# tests/cases/retime_lockstep/run.sh [bad] THREADS=4. With "bad" each mutant of tests/cases/retime_lockstep_bad
# is applied to a copy of this tree's unit, and every one must make its bench fail.
set -eu

FOLDER=build/retime_lockstep
RELEASE_1_2=b0d5632
OLD=$FOLDER/release_1_2

# Release 1.2's units, renamed so that both copies build into one bench
mkdir -p "$OLD"
for unit in coord_gen fill_queues window_addr; do
    git show "$RELEASE_1_2:rtl/$unit.sv" | sed "s/^module $unit (/module ${unit}_release_1_2 (/" >"$OLD/$unit.sv"
    grep -q "^module ${unit}_release_1_2 (" "$OLD/$unit.sv"
done

BENCHES="--bench coord_gen_lockstep=rtl/clock_gate.sv,rtl/mul_pipe.sv,rtl/recip_seed.sv,rtl/recip_norm.sv,rtl/coord_gen.sv,$OLD/coord_gen.sv \
--bench fill_queues_lockstep=rtl/clock_gate.sv,rtl/fill_queues.sv,$OLD/fill_queues.sv \
--bench window_addr_lockstep=rtl/clock_gate.sv,rtl/window_addr.sv,$OLD/window_addr.sv"

if [ "${1:-}" = bad ]; then
    shift
    make unit-benches-bad UNIT_BENCH="$FOLDER" UNIT_BENCHES="$BENCHES" \
        UNIT_MUTANTS="$(ls tests/cases/retime_lockstep_bad/*.json | tr '\n' ' ')" "$@"
else
    make unit-benches UNIT_BENCH="$FOLDER" UNIT_BENCHES="$BENCHES" "$@"
fi
