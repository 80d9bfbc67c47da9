# Murphi models of the line cache protocols, run outside CI

MODEL_DIR := build/formal
MODEL_SOURCES := formal/window.m formal/grant.m
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(patsubst formal/%.m,$(MODEL_DIR)/%.pass,$(MODEL_SOURCES))

$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 0 only when no error, deadlock or failed property was
# found. A time-out also fails, and the log must end with the clean status.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tail -n 1 | tee $@
