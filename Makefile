# Granite-TPG

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS  := tpg_link tpg
SIGNOFF ?= signoff

include flow/flow.mk
include flow/views.mk
-include model/model.mk
include scripts/checks/checks.mk

.PHONY: help ci ci-lock ci-bench ci-flow ci-early signoff signoff-% bench-% early-% grade rounds

help:
	@echo "ci               what CI runs: lock, design and bench of both levels, the partition"
	@echo "                 through global placement with its checks and equivalence, early sign-off"
	@echo "bench-LEVEL      design and bench checks of one level"
	@echo "early-LEVEL      sign-off of constraints on the placed or synthesized level"
	@echo "signoff          both levels to GDS, the sign-off command on each, the hand-off views, then the"
	@echo "                 project's own checks"
	@echo "model            the protocol models (outside CI)"
	@echo "rounds           MARKER_PERIOD changed at both ends of a loaded trunk, the testbench's"
	@echo "                 period_both_loaded over 49 trials where sign-off runs 3 (outside CI)"
	@echo "grade            regenerate the grade set-up from the kit's Liberty: constraints/grade.sdc and"
	@echo "                 its table of tightened limits, doc/grade_limits.rst (both generated, never edited)"
	@$(MAKE) --no-print-directory flow-help views-help

# Sign-off groups while working
bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(FLOW_BUILD)/signoff/$*.bench

early-tpg_link: $(FLOW_BUILD)/tpg_link/5_global.def
	$(SIGNOFF) run signoff/tpg_link.toml --early $< --out $(FLOW_BUILD)/signoff/tpg_link.early

early-tpg: $(FLOW_BUILD)/tpg/1_synth.v
	$(SIGNOFF) run signoff/tpg.toml --early $< --out $(FLOW_BUILD)/signoff/tpg.early

# The sign-off bench holds three trials of period_both_loaded, and this run 24 of each order
# and the one at a random moment. It takes a few minutes.
rounds:
	SIMULATE="$(CHECK_SIMULATE)" ROUND_BUILD=$(FLOW_BUILD)/rounds bash scripts/rounds.sh

# Both levels to GDS, each with its ECO on sign-off's own parasitics of its routed layout: the
# partition first, since its views then change the top, which is built after it. The sign-off
# command then runs whole on each level and records its figures, the hand-off views follow, and
# the project's own checks come last. Every step after the layouts runs, and the target fails if
# one of them fails.
MAKE_STEP = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

signoff:
	$(MAKE_STEP) flow-views-tpg_link
	$(SIGNOFF) run signoff/tpg_link.toml --only parasitics --out $(FLOW_BUILD)/signoff/tpg_link
	$(MAKE_STEP) flow-eco-tpg_link
	$(MAKE_STEP) FLOW_ABSTRACT_FROM=final flow-abstract
	$(MAKE_STEP) flow-final-tpg
	$(SIGNOFF) run signoff/tpg.toml --only parasitics --out $(FLOW_BUILD)/signoff/tpg
	$(MAKE_STEP) flow-eco-tpg
	@status=0; \
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --out $(FLOW_BUILD)/signoff/$$level --record || status=1; done; \
	$(MAKE_STEP) views || status=1; \
	$(MAKE_STEP) check-all || status=1; \
	exit $$status

# Grade set-up. Both files are generated. A change to grade.sdc reruns every stage of both levels.
grade:
	tclsh scripts/grade_setup.tcl

# Continuous integration
ci:
	bash scripts/ci.sh
