# Protocol models (make model), run outside CI

MODEL_DIR := build/model
MODEL_TIME := 300
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11
RUMUR_FLAGS := --quiet --threads 2 --deadlock-detection stuck

# Figures that a run may change, for example MODEL_GUARD=0 to see the order
# check fail. The defaults are the specified design.
MODEL_GUARD ?= 3
MODEL_MERGE_GUARD ?= 16
MODEL_FIFO_DEPTH ?= 8

trunk_figures := -e 's/^  GUARD: [0-9]*;/  GUARD: $(MODEL_GUARD);/'
merge_figures := -e 's/^  GUARD: [0-9]*;/  GUARD: $(MODEL_MERGE_GUARD);/' \
                 -e 's/^  FIFO_DEPTH: [0-9]*;/  FIFO_DEPTH: $(MODEL_FIFO_DEPTH);/'

# $(call model_run,RUN,MODEL,SED ARGUMENTS)
# A run passes only on the verifier's own "No error found", so a time-out or
# a crash fails.
define model_run
	mkdir -p $(MODEL_DIR)
	sed $(3) model/$(2).m > $(MODEL_DIR)/$(1).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	cd $(MODEL_DIR) && { /usr/bin/time -f "%e s" timeout $(MODEL_TIME) ./$(1) > $(1).log 2>&1; echo "exit $$?" >> $(1).log; }
	@grep -A1 "error trace for" $(MODEL_DIR)/$(1).log | tail -1 || true
	@grep "states, \|^[0-9.]* s$$" $(MODEL_DIR)/$(1).log
	@grep -q "No error found" $(MODEL_DIR)/$(1).log
endef

.PHONY: model model-trunk model-merge

model: model-trunk model-merge

# One fault class per run keeps each run under the time limit.
model-trunk:
	$(call model_run,trunk_clean,trunk_messages,$(trunk_figures) -e 's/^  FAULTS: 1;/  FAULTS: 0;/')
	$(call model_run,trunk_frames,trunk_messages,$(trunk_figures) -e 's/^  FAULT_CLASS: 1;/  FAULT_CLASS: 1;/')
	$(call model_run,trunk_returns,trunk_messages,$(trunk_figures) -e 's/^  FAULT_CLASS: 1;/  FAULT_CLASS: 2;/')
	$(call model_run,trunk_corrupt,trunk_messages,$(trunk_figures) -e 's/^  FAULT_CLASS: 1;/  FAULT_CLASS: 3;/')
	$(call model_run,trunk_markers,trunk_messages,$(trunk_figures) -e 's/^  FAULT_CLASS: 1;/  FAULT_CLASS: 4;/')

model-merge:
	$(call model_run,merge_pipeline,merge_pipeline,$(merge_figures))
