# Quilt-ZROP

SHELL := /bin/bash
THREADS ?= 4

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include flow/checks.mk
include flow/discard.mk
include flow/handoff.mk

SIGNOFF = signoff run signoff/zrop.toml -j $(THREADS)
SIGNOFF_DISCARD = signoff run signoff/zrop_discard.toml -j $(THREADS)

.PHONY: ci bench bench-ci bench-discard bench-discard-ci mutants model-tests model-tests-discard cases model model-1.0 early

# Continuous integration: bench, mutants, model tests, flow through placement, equivalence, early sign-off, own checks
ci:
	scripts/ci.sh

# Bench on the RTL, with the lock and design checks
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

# Bench, mutants and coverage, as CI runs them
bench-ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-ci

# Bench of release 1.1 on the patched copy, and with mutants and coverage as CI runs it
bench-discard: discard-tree
	$(SIGNOFF_DISCARD) --only lock,design,bench --out build/signoff-discard-bench
bench-discard-ci: discard-tree
	$(SIGNOFF_DISCARD) --only lock,design,bench,mutants,coverage --out build/signoff-discard-ci

# Mutants and coverage of the bench
mutants:
	$(SIGNOFF) --only mutants,coverage --out build/signoff-mutants

# Reference model tests, of release 1.0 and of the patched copy
model-tests:
	python3 -m pytest -q -p no:cacheprovider model/
model-tests-discard: discard-tree
	cd $(DISCARD_TREE) && python3 -m pytest -q -p no:cacheprovider model/

# Bench vectors, written again from the reference model
cases:
	python3 tb/gen_cases.py --out tests/cases

# Murphi models of the message protocol and the pipeline of release 1.1, outside CI
model: discard-tree
	scripts/model_check.sh $(DISCARD_TREE)/formal $(DISCARD_DIR)/murphi

# Murphi models of release 1.0
model-1.0:
	scripts/model_check.sh formal build/murphi

# Early sign-off of the constraints on the placed design
early: $(FLOW_DIR)/4_place.def
	$(SIGNOFF) --early $(FLOW_DIR)/4_place.def --out build/signoff-early
