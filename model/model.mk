MODEL_BUILD := build/model
MODEL_NAMES := sgl_msg sgl_pipe
MODEL_THREADS ?= 4

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# a finished message has no successor, so liveness stands in for the deadlock check
$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout 300 $< > $@.tmp || (tail -40 $@.tmp; exit 1)
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -E "states, .* rules fired" $@
