# Protocol models (make model), run outside CI

MODEL_DIR := build/model
MODEL_TIME := 300
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11
RUMUR_FLAGS := --quiet --threads 4 --deadlock-detection stuck

# Figures that a run may change, for example MODEL_GUARD=0 to see the order
# check fail, MODEL_READY=2 the early release check, MODEL_BEAT_CREDIT=0 the
# buffer check, MODEL_RESYNC=0 (SENT ignored) the deadlock check. The defaults
# are the specified design.
MODEL_GUARD ?= 3
MODEL_READY ?= 3
MODEL_BEAT_CREDIT ?= 1
MODEL_RESYNC ?= 1
MODEL_MERGE_GUARD ?= 16
MODEL_FIFO_DEPTH ?= 8
MODEL_READY_BEATS ?= 8

trunk_figures := -e 's/^  GUARD: [0-9]*;/  GUARD: $(MODEL_GUARD);/' \
                 -e 's/^  READY: [0-9]*;/  READY: $(MODEL_READY);/' \
                 -e 's/^  BEAT_CREDIT: [0-9]*;/  BEAT_CREDIT: $(MODEL_BEAT_CREDIT);/' \
                 -e 's/^  RESYNC: [0-9]*;/  RESYNC: $(MODEL_RESYNC);/'
merge_figures := -e 's/^  GUARD: [0-9]*;/  GUARD: $(MODEL_MERGE_GUARD);/' \
                 -e 's/^  FIFO_DEPTH: [0-9]*;/  FIFO_DEPTH: $(MODEL_FIFO_DEPTH);/' \
                 -e 's/^  READY_BEATS: [0-9]*;/  READY_BEATS: $(MODEL_READY_BEATS);/'

# Runs whose faults have nothing to do with the markers start from the formed
# trunk that the clean run reaches, and the two marker runs send two frames,
# which keeps every run under the time limit.
formed := -e 's/^  FORMED_START: 0;/  FORMED_START: 1;/'
no_faults := -e 's/^  FAULTS: 1;/  FAULTS: 0;/'
two_frames := -e 's/^  FRAMES: 3;/  FRAMES: 2;/'
fault_class = -e 's/^  FAULT_CLASS: 1;/  FAULT_CLASS: $(1);/'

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
	$(call model_run,trunk_clean,trunk_messages,$(trunk_figures) $(no_faults))
	$(call model_run,trunk_stalls,trunk_messages,$(trunk_figures) $(formed) $(no_faults) -e 's/^  STALLS: 0;/  STALLS: 3;/')
	$(call model_run,trunk_frames,trunk_messages,$(trunk_figures) $(formed) $(call fault_class,1))
	$(call model_run,trunk_returns,trunk_messages,$(trunk_figures) $(formed) $(call fault_class,2))
	$(call model_run,trunk_corrupt,trunk_messages,$(trunk_figures) $(formed) $(call fault_class,3))
	$(call model_run,trunk_counts,trunk_messages,$(trunk_figures) $(formed) $(call fault_class,4))
	$(call model_run,trunk_freed,trunk_messages,$(trunk_figures) $(formed) $(call fault_class,5))
	$(call model_run,trunk_link,trunk_messages,$(trunk_figures) $(formed) $(call fault_class,6))
	$(call model_run,trunk_stale,trunk_messages,$(trunk_figures) $(two_frames) $(call fault_class,7))
	$(call model_run,trunk_markers,trunk_messages,$(trunk_figures) $(two_frames) $(call fault_class,8))

model-merge:
	$(call model_run,merge_pipeline,merge_pipeline,$(merge_figures))
