# Granite-TPG

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS  := tpg_link tpg
SIGNOFF ?= signoff

include flow/flow.mk
-include model/model.mk
include scripts/checks/checks.mk

.PHONY: help ci ci-lock ci-bench ci-flow ci-early signoff signoff-% bench-% early-%

help:
	@echo "ci               what CI runs: lock, design and bench of both levels, the partition"
	@echo "                 through global placement with its checks and equivalence, early sign-off"
	@echo "bench-LEVEL      design and bench checks of one level"
	@echo "early-LEVEL      sign-off of constraints on the placed or synthesized level"
	@echo "signoff          both levels to GDS, the sign-off command on each, then the project's own checks"
	@echo "model            the protocol models (outside CI)"
	@$(MAKE) --no-print-directory flow-help

# Sign-off groups while working
bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(FLOW_BUILD)/signoff/$*.bench

early-tpg_link: $(FLOW_BUILD)/tpg_link/5_global.def
	$(SIGNOFF) run signoff/tpg_link.toml --early $< --out $(FLOW_BUILD)/signoff/tpg_link.early

early-tpg: $(FLOW_BUILD)/tpg/1_synth.v
	$(SIGNOFF) run signoff/tpg.toml --early $< --out $(FLOW_BUILD)/signoff/tpg.early

# Both levels to GDS and the sign-off command on each. The top's ECO then repairs what its first
# run found, on that run's parasitics, and the top is signed off again before the project's own
# checks. Every step runs, and the target fails if one of them fails.
signoff: flow-views-tpg_link flow-final-tpg
	@status=0; \
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --out $(FLOW_BUILD)/signoff/$$level || status=1; done; \
	$(MAKE) --no-print-directory flow-eco-tpg && \
	$(SIGNOFF) run signoff/tpg.toml --out $(FLOW_BUILD)/signoff/tpg --record || status=1; \
	$(MAKE) --no-print-directory check-all || status=1; \
	exit $$status

# Continuous integration
ci:
	bash scripts/ci.sh
