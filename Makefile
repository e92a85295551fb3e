SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/ptw.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk

.PHONY: help ci ci-function ci-early bench model signoff lint

help:
	@echo "make ci        what CI runs: lock, design, bench and mutants; flow to global placement; early sign-off; floorplan check"
	@echo "make bench     lock, design and bench checks only"
	@echo "make synth | floorplan | pdn | scan | place"
	@echo "make model     Murphi protocol models (outside CI)"
	@echo "make signoff   every stage to GDS, then the full sign-off and the project's own scripts"

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants

# MODELS
model:
	bash model/murphi/run.sh

# CI
ci:
	bash scripts/ci.sh
