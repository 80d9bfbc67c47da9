# Murphi models of the line cache protocols, run outside CI

MODEL_DIR := build/formal
MODEL_SOURCES := formal/window.m formal/grant.m
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300

# The row information queue model runs once for each ROW_QUEUE_DEPTH
ROW_QUEUE_DEPTHS ?= $(shell seq 1 48)
ROW_QUEUE_PASSES := $(foreach depth,$(ROW_QUEUE_DEPTHS),$(MODEL_DIR)/row_queue_$(depth).pass)

.PHONY: model model-bad
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(patsubst formal/%.m,$(MODEL_DIR)/%.pass,$(MODEL_SOURCES)) $(ROW_QUEUE_PASSES)

$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/row_queue_%.m: formal/row_queue.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  DEPTH: 48;$$/  DEPTH: $*;/' $< > $@
	grep -q '^  DEPTH: $*;$$' $@

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 0 only when no error, deadlock, failed property or
# missed cover was found. A time-out also fails, and the log must end with
# the clean status.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tail -n 1 | tee $@

# The planted fault (STALE_TOP) at depth 48 must be found. The verifier must
# exit 1, not time out or crash, and name the deadlock or the read of rows
# that were never fetched. It runs on one thread, so that the same
# counterexample comes first every time.
$(MODEL_DIR)/row_queue_stale.m: formal/row_queue.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  STALE_TOP: false;$$/  STALE_TOP: true;/' $< > $@
	grep -q '^  STALE_TOP: true;$$' $@

$(MODEL_DIR)/row_queue_stale.c: $(MODEL_DIR)/row_queue_stale.m
	rumur --threads 1 --deadlock-detection stuttering --output $@ $<

model-bad: $(MODEL_DIR)/row_queue_stale.verifier
	rm -f $(MODEL_DIR)/row_queue_stale.found
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/row_queue_stale.log 2>&1; test $$? -eq 1
	grep -q 'error(s) found' $(MODEL_DIR)/row_queue_stale.log
	grep -A 2 'error trace for the error' $(MODEL_DIR)/row_queue_stale.log | tail -n 1 \
	    | grep -E '^\s+(deadlock|output row read rows that the fill never fetched)$$' \
	    > $(MODEL_DIR)/row_queue_stale.found
	cat $(MODEL_DIR)/row_queue_stale.found
