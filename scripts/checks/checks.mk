# The project's own checks, beside the sign-off command

include tools/checks_tools.mk

CHECK_BUILD ?= build/checks
CHECK_ENV    = CHECK_BUILD=$(CHECK_BUILD) CHECK_THREADS=$(CHECK_THREADS) \
               CHECK_SIMULATE="$(CHECK_SIMULATE)" CHECK_SIMULATE_CELLS="$(CHECK_SIMULATE_CELLS)" \
               CHECK_LAYOUT="$(CHECK_LAYOUT)"
CHECKS       = fourstate scan flat clock power gates views capacitance

.PHONY: check-all check-cases check-help $(addprefix check-,$(CHECKS))

check-help:
	@echo "check-fourstate  no control output unknown after reset, RTL and synthesized netlists"
	@echo "check-scan       shift a pattern through every chain of both levels"
	@echo "check-flat       setup and hold of the top with the partitions linked in, both modes"
	@echo "check-clock      insertion delay, skew and clock slew through the hierarchy, trunk layers"
	@echo "check-power      idle against full-load standard-cell power from the workload run"
	@echo "check-gates      root-gate assertions over the stopped-link run, on the RTL"
	@echo "check-views      the hand-off views: pins across them, each read back, the top timed with"
	@echo "                 the partitions' Liberty views against flat, and each port of a level"
	@echo "                 through its Liberty view against flat"
	@echo "check-capacitance routed load on each memory read-data output against the grade's"
	@echo "                 share of its own limit"
	@echo "check-all        every check above; fails if one fails"
	@echo "check-cases      every check on a bad input, which each must refuse"

$(addprefix check-,$(CHECKS)): check-%:
	@$(CHECK_ENV) bash scripts/checks/$*.sh

# Each check runs even when an earlier one fails, and the summary lists every result line
check-all:
	@mkdir -p $(CHECK_BUILD)
	@status=0; for check in $(CHECKS); do \
	  $(CHECK_ENV) bash scripts/checks/$$check.sh > $(CHECK_BUILD)/$$check.log 2>&1 || status=1; \
	  tail -n 1 $(CHECK_BUILD)/$$check.log; \
	done; exit $$status

check-cases:
	@$(CHECK_ENV) bash tests/cases/check_bad_inputs.sh
