# Quilt-ZROP

SHELL := /bin/bash
THREADS ?= 4

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include flow/checks.mk
include flow/handoff.mk

SIGNOFF = signoff run signoff/zrop.toml -j $(THREADS)

.PHONY: ci bench bench-ci mutants model-tests cases model early

# Continuous integration: bench, mutants, model tests, flow through placement, equivalence, early sign-off, own checks
ci:
	scripts/ci.sh

# Bench on the RTL, with the lock and design checks
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

# Bench, mutants and coverage, as CI runs them
bench-ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-ci

# Mutants and coverage of the bench
mutants:
	$(SIGNOFF) --only mutants,coverage --out build/signoff-mutants

# Reference model tests
model-tests:
	python3 -m pytest -q -p no:cacheprovider model/

# Bench vectors, written again from the reference model
cases:
	python3 tb/gen_cases.py --out tests/cases

# Murphi models of the message protocol and the pipeline, outside CI
model:
	scripts/model_check.sh formal build/murphi

# Early sign-off of the constraints on the placed design
early: $(FLOW_DIR)/4_place.def
	$(SIGNOFF) --early $(FLOW_DIR)/4_place.def --out build/signoff-early
