SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/ptw.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
-include scripts/own_sim.mk
-include scripts/own_odb.mk
-include scripts/clock_report.mk
include scripts/handoff.mk

.PHONY: help ci ci-function bench model signoff handoff own-checks

help:
	@echo "make ci        what CI runs: lock, design, bench, mutants and coverage; flow to global placement; early sign-off; floorplan check"
	@echo "make bench     lock, design and bench checks only"
	@echo "make synth | floorplan | pdn | scan | place | cts | groute | route | final | gds"
	@echo "make clock-report  clock insertion delay and spread on the extracted route"
	@echo "make handoff   GDS, netlist, SPEF, SDC, LEF abstract and a timing view of each mode at SS and FF"
	@echo "make model     Murphi protocol models (outside CI)"
	@echo "make signoff   every stage to GDS, then the full sign-off and the project's own scripts"

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage

# MODELS
model:
	bash model/murphi/run.sh

# CI
ci:
	bash scripts/ci.sh

# HAND-OFF
handoff: gds views

# SIGN-OFF
# Every check runs even when an earlier one fails; the target fails if any did.
# The own checks run beside the sign-off run, and their output follows it.
OWN_CHECKS = check-scan-shift check-reset-x check-bist check-collar check-targets

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

signoff: handoff
	@status=0; mkdir -p build; \
	$(MAKE) --no-print-directory own-checks > build/own_checks.log 2>&1 & own=$$!; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat build/own_checks.log; \
	exit $$status
