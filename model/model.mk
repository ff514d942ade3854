MODEL_BUILD := build/model
MODEL_NAMES := sgl_msg sgl_pipe
MODEL_THREADS ?= 4

.PHONY: model model-case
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

# one model with some of its constants changed, for example release 1.1's grant rule
# make model-case MODEL_CASE=sgl_msg MODEL_SET="GRANT_HOLD=1 CHECK_HOLD=false";
# it fails, with the trace, when the model finds an error
MODEL_CASE ?= sgl_msg
MODEL_SET ?=
MODEL_CASE_DIR := $(MODEL_BUILD)/case

model-case:
	mkdir -p $(MODEL_CASE_DIR)
	cp model/$(MODEL_CASE).m $(MODEL_CASE_DIR)/$(MODEL_CASE).m
	for setting in $(MODEL_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_CASE_DIR)/$(MODEL_CASE).m || { echo "no constant $$name in $(MODEL_CASE)"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_CASE_DIR)/$(MODEL_CASE).m; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_CASE_DIR)/$(MODEL_CASE).c $(MODEL_CASE_DIR)/$(MODEL_CASE).m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_CASE_DIR)/$(MODEL_CASE).bin $(MODEL_CASE_DIR)/$(MODEL_CASE).c -lpthread
	timeout 300 $(MODEL_CASE_DIR)/$(MODEL_CASE).bin > $(MODEL_CASE_DIR)/$(MODEL_CASE).log; \
	  status=$$?; grep -v -e "states explored in" -e "liveness constraints proved" $(MODEL_CASE_DIR)/$(MODEL_CASE).log; exit $$status
