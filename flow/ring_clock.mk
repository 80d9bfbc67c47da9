# The ring clock's range (Ring clock in the specification) on the table write crossing alone. Include after
# flow/unit_benches.mk.

# Runs inside the range must pass. Runs just beyond each bound, and the table request mutant at a steady ring
# period inside the crossing's range, must fail with the failures that tests/cases/ring_clock/runs.json names.
RING_CLOCK := build/ring_clock
RING_CLOCK_FILES := rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv tb/models/fakeram7_64x256.sv rtl/sram_64x256.sv \
    rtl/cfg_regs.sv rtl/matrix_table.sv tb/ring_clock_unit_tb.sv
ring_clock = python3 flow/ring_clock.py --build '$(call bench_build,{folder},ring_clock_unit_tb,{files},$(CELL_MODELS),)' \
    --files $(RING_CLOCK_FILES) --cases tests/cases/ring_clock/runs.json --seed-argument '$(subst 1,{seed},$(BENCH_RUN_ARGS))'

.PHONY: ring-clock ring-clock-bad ring-clock-loss

ring-clock: $(CELL_MODELS)
	$(ring_clock) --part inside --folder $(RING_CLOCK)/inside

ring-clock-bad: $(CELL_MODELS)
	$(ring_clock) --part beyond --folder $(RING_CLOCK)/beyond

OWN_CHECKS += ring-clock ring-clock-bad

# The exploratory run that lost a table word at 1.3 ns, on a copy of the table crossing bench with the patch beside
# the case: one steady ring period, 2,000 table writes, seed 2. With the wait for an idle crossing on STATUS bit 2
# (commit busy), as the bench had it then, it must report word 55 and then find it written with STATUS bit 3 set
# at the check. With the wait on bit 3 (table busy), as the bench has it now, the same run must pass.
LOSS_BENCH := build/ring_clock_loss
LOSS_PATCH := tests/cases/ring_clock_loss/table_crossing_unit_tb.patch
LOSS_FILES := rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv tb/models/fakeram7_64x256.sv rtl/sram_64x256.sv \
    rtl/cfg_regs.sv rtl/matrix_table.sv $(LOSS_BENCH)/tb/table_crossing_unit_tb.sv
loss_run = $(LOSS_BENCH)/obj/bench $(subst 1,2,$(BENCH_RUN_ARGS)) +ring_ns=1.3 +transfers=2000 +busy_bit=$(1) >$(LOSS_BENCH)/bit_$(1).log 2>&1; \
    grep "^table crossing\|^Error" $(LOSS_BENCH)/bit_$(1).log; tail -n 6 $(LOSS_BENCH)/bit_$(1).log | grep -qx "BENCH PASS"

ring-clock-loss: $(CELL_MODELS)
	rm -rf $(LOSS_BENCH) && mkdir -p $(LOSS_BENCH)/tb && cp tb/table_crossing_unit_tb.sv $(LOSS_BENCH)/tb/
	patch -s -d $(LOSS_BENCH) -p1 --no-backup-if-mismatch <$(LOSS_PATCH)
	$(call bench_build,$(LOSS_BENCH)/obj,table_crossing_unit_tb,$(LOSS_FILES),$(CELL_MODELS),) >$(LOSS_BENCH)/build.log 2>&1
	$(call expect_failure,{ $(call loss_run,2); })
	@grep -q "word 55 written at .* STATUS bit 3 (table busy) read 1" $(LOSS_BENCH)/bit_2.log
	$(call loss_run,3)
