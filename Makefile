# Quilt-ZROP

SHELL := /bin/bash
THREADS ?= 4

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include flow/checks.mk
include flow/handoff.mk
include flow/fold.mk

SIGNOFF = signoff run signoff/zrop.toml -j $(THREADS) -D synth=$(SYNTH_DIR) -D flow=$(FLOW_DIR)

.PHONY: ci bench bench-ci mutants model-tests cases cases-check model model-earlier early gating-cases gating-runs test-faults \
	pulse-count pulse-faults gating-faults writeback-faults bist-cases bist-runs bist-faults bist-fault-list bist-faults-check \
	edge-cases edge-runs mutant-faults

# Continuous integration: bench, mutants, model tests, flow through the clock tree stage, equivalence, early sign-off,
# floorplan and scan chain checks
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

# Bench vectors, which must equal those that the generator writes from the reference model
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	python3 tb/gen_cases.py --out build/cases > /dev/null
	@for file in build/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "cases-check: tests/cases/$$(basename $$file) differs from the generator's"; exit 1; }; \
	done
	@echo "cases-check: $$(ls build/cases/*.hex | wc -l) vector files equal the generator's"

# Memory test fault runs, written again from the reference model
bist-fault-list:
	python3 model/gen_bist_faults.py --out tests/bist_faults.txt

# Memory test fault runs, which must equal those that the generator writes
bist-faults-check:
	@mkdir -p build
	python3 model/gen_bist_faults.py --out build/bist_faults.txt > /dev/null
	@cmp -s build/bist_faults.txt tests/bist_faults.txt || { echo "bist-faults-check: tests/bist_faults.txt differs from the generator's"; exit 1; }
	@echo "bist-faults-check: $$(grep -c '^+' tests/bist_faults.txt) runs equal the generator's"

# Murphi models of the message protocol and the pipeline, outside CI
model:
	scripts/model_check.sh formal build/murphi

# Rejected rules of earlier releases on the message model, outside CI
model-earlier:
	scripts/model_check.sh formal build/murphi-earlier formal/model_runs_earlier

# Early sign-off of the constraints on the placed design, at each speed grade
early: $(FLOW_DIR)/4_place.def
	$(SIGNOFF) --early $(FLOW_DIR)/4_place.def --out build/signoff-early
	$(SIGNOFF) -D grade=1200 --early $(FLOW_DIR)/4_place.def --out build/signoff-early-1200

# Bench files, as design.json lists them, and the probes of the memory test handshake
# The probes bind inside the RTL, which design.json's bench may not do, so the sign-off takes them only in its
# extra bench and every run that make simulates here has them.
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	tb/zrop_tb_probes.sv

# Bank clock gating runs
# They stand beside design.json's bench, which takes twelve runs at most and has them all.
GATING_RUNS = tests/gating_runs.txt
PULSE_DIR ?= build/pulse
PULSE_COUNT = python3 scripts/count_bank_pulses.py --work $(PULSE_DIR)

# Gating vectors, written again from the reference model
gating-cases:
	python3 tests/gen_gating_cases.py --out tests/cases

# Gating runs on the RTL, with the scenarios that each reached; the vectors must equal the generator's
gating-runs:
	@mkdir -p $(PULSE_DIR)/cases
	python3 tests/gen_gating_cases.py --out $(PULSE_DIR)/cases > $(PULSE_DIR)/cases.log
	@for file in $(PULSE_DIR)/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "gating-runs: tests/cases/$$(basename $$file) differs from the generator's"; exit 1; }; \
	done
	$(PULSE_COUNT) --simulate "$(call BENCH_TRACE,$(RTL_FILES))" --runs $(GATING_RUNS) --expected-only --scenarios --need-scenarios

# Bank clock pulses of every bench run and gating run against the plan's rules
pulse-count:
	$(PULSE_COUNT) --simulate "$(call BENCH_TRACE,$(RTL_FILES))" --design-runs --runs $(GATING_RUNS)

# Pulse count on designs that clock a bank when they need not, each of which must fail it
# Each patch applies to a copy of rtl/ and names, on its line "Expect:", the line that the count must print, and
# on its line "Run:" the design run to count where that is not workload.
PULSE_FAULTS = $(basename $(notdir $(wildcard tests/cases/pulse_*.patch tests/cases/mutant_seed*_pulse_*.patch)))
pulse-faults:
	@[ -n "$(PULSE_FAULTS)" ] || { echo "pulse-faults: no fault patch in tests/cases"; exit 1; }
	@passed=0; failed=0; \
	for fault in $(PULSE_FAULTS); do \
	  copy=$(PULSE_DIR)/faults/$$fault; rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  expect=$$(sed -n 's/^Expect: //p' tests/cases/$$fault.patch | head -1); \
	  run=$$(sed -n 's/^Run: //p' tests/cases/$$fault.patch | head -1); run=$${run:-workload}; \
	  echo "pulse-faults: $$fault on run $$run, expecting '$$expect'"; \
	  if [ -z "$$expect" ] || ! patch -s -d $$copy -p1 < tests/cases/$$fault.patch; then \
	    echo "pulse-faults: $$fault did not apply or names no line"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(PULSE_COUNT) --work $$copy --simulate "$(call BENCH_TRACE,$(addprefix $(PULSE_DIR)/faults/$$fault/,$(RTL_FILES)))" \
	      --design-run $$run --runs $(GATING_RUNS) > $$copy/count.log 2>&1; then \
	    echo "pulse-faults: $$fault passed the count"; failed=$$((failed + 1)); \
	  elif grep -q -- "$$expect" $$copy/count.log; then \
	    grep -- "$$expect" $$copy/count.log | head -2; echo "pulse-faults: $$fault failed as expected"; passed=$$((passed + 1)); \
	  else \
	    tail -5 $$copy/count.log; echo "pulse-faults: $$fault failed without the expected line"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "pulse-faults: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Run gating_model on designs that follow a rejected rule of the pipeline model, each of which must fail the bench
# Each patch applies to a copy of rtl/ and names, on its line "Expect:", a line that the failing bench must print.
MODEL_FAULTS = $(basename $(notdir $(wildcard tests/cases/model_*.patch)))
MODEL_RUN = $(shell grep -- '+test=gating_model ' $(GATING_RUNS))
gating-faults:
	@[ -n "$(MODEL_FAULTS)" ] || { echo "gating-faults: no fault patch in tests/cases"; exit 1; }
	@[ -n "$(MODEL_RUN)" ] || { echo "gating-faults: $(GATING_RUNS) has no run gating_model"; exit 1; }
	@passed=0; failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  copy=$(PULSE_DIR)/faults/$$fault; rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  expect=$$(sed -n 's/^Expect: //p' tests/cases/$$fault.patch | head -1); \
	  echo "gating-faults: $$fault, expecting '$$expect'"; \
	  if [ -z "$$expect" ] || ! patch -s -d $$copy -p1 < tests/cases/$$fault.patch; then \
	    echo "gating-faults: $$fault did not apply or names no line"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(call BENCH_SIMULATE,$(addprefix $(PULSE_DIR)/faults/$$fault/,$(RTL_FILES))) $(MODEL_RUN) \
	      > $$copy/bench.log 2>&1; then \
	    echo "gating-faults: $$fault passed the bench"; failed=$$((failed + 1)); \
	  elif grep -q -- "$$expect" $$copy/bench.log && grep -q '^BENCH FAIL [0-9]* failures' $$copy/bench.log; then \
	    grep -- "$$expect" $$copy/bench.log | head -2; grep '^BENCH FAIL [0-9]* failures' $$copy/bench.log; \
	    echo "gating-faults: $$fault failed as expected"; passed=$$((passed + 1)); \
	  else \
	    tail -5 $$copy/bench.log; echo "gating-faults: $$fault failed without the expected line"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "gating-faults: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Bench on RTL copies that each break one rule, every one of which must fail:
# $(call FAULT_COPIES,name,patches,run lists,folder)
# Each patch names its run on its line "Run:", as the test name and, where several runs share it, the plusargs that
# follow it, and a line that the failing bench must print on "Expect:".
define FAULT_COPIES
	@ls $(2) > /dev/null 2>&1 || { echo "$(1): no fault patch in tests/cases"; exit 1; }
	@passed=0; failed=0; \
	for patch in $(2); do \
	  fault=$$(basename $$patch .patch); copy=$(4)/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  run=$$(sed -n 's/^Run: //p' $$patch | head -1); expect=$$(sed -n 's/^Expect: //p' $$patch | head -1); \
	  plusargs=$$(cat $(3) | grep -- "+test=$$run " | head -1); \
	  echo "$(1): $$fault on run $$run, expecting '$$expect'"; \
	  if [ -z "$$expect" ] || [ -z "$$plusargs" ] || ! patch -s -d $$copy -p1 < $$patch; then \
	    echo "$(1): $$fault did not apply, or names no run or line"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(call BENCH_SIMULATE,$(addprefix $$copy/,$(RTL_FILES))) $$plusargs > $$copy/bench.log 2>&1; then \
	    echo "$(1): $$fault passed the bench"; failed=$$((failed + 1)); \
	  elif grep -q -- "$$expect" $$copy/bench.log && grep -q '^BENCH FAIL' $$copy/bench.log; then \
	    grep -- "$$expect" $$copy/bench.log | head -1; echo "$(1): $$fault failed as expected"; \
	    passed=$$((passed + 1)); \
	  else \
	    tail -5 $$copy/bench.log; echo "$(1): $$fault failed without the expected line"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

# Run gating_test on designs that follow a rejected memory test or write-back rule of the pipeline model
test-faults:
	$(call FAULT_COPIES,test-faults,tests/cases/pipeline_*.patch,$(GATING_RUNS),build/test-faults)

# Bench on RTL copies that follow a rejected rule of the write-back
writeback-faults:
	$(call FAULT_COPIES,writeback-faults,tests/cases/writeback_*.patch,tb/runs.txt $(GATING_RUNS),build/writeback-faults)

# Memory test runs
# The case runs and the fault list stand beside design.json's bench as a bench of the same top, which the
# sign-off configuration lists as written by scripts/bist_runs.py.
BIST_RUNS_DIR = build/bist-runs

# Memory test vectors, written again from the reference model
bist-cases:
	python3 tests/gen_bist_cases.py --out tests/cases

# Memory test case runs on the RTL, with each bank's pulses counted; the vectors and the sign-off list must agree
# The runs of the fault list repeat one schedule, so they run in the sign-off's bench beside design.json's and
# are not counted again here. The handshake runs fall back to the ports where no probe is bound, as on the
# sign-off's mutant netlists, so here each must show that the probes judged it.
bist-runs:
	@rm -rf $(BIST_RUNS_DIR) && mkdir -p $(BIST_RUNS_DIR)/cases
	python3 tests/gen_bist_cases.py --out $(BIST_RUNS_DIR)/cases > $(BIST_RUNS_DIR)/cases.log
	@for file in $(BIST_RUNS_DIR)/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "bist-runs: tests/cases/$$(basename $$file) differs from the generator's"; exit 1; }; \
	done
	python3 scripts/bist_runs.py
	$(PULSE_COUNT) --work $(BIST_RUNS_DIR) --simulate "$(call BENCH_TRACE,$(RTL_FILES))" \
	  --random-start "$(BENCH_RANDOM_START)" --runs tests/bist_runs.txt
	@logs=$$(ls $(BIST_RUNS_DIR)/*handshake*.log 2> /dev/null); [ -n "$$logs" ] || { echo "bist-runs: no handshake run log"; exit 1; }; \
	for log in $$logs; do \
	  grep -q 'idle at core edge' $$log && ! grep -q 'no probe is bound' $$log \
	    || { echo "bist-runs: $$log was not judged by the probes"; exit 1; }; \
	done; echo "bist-runs: $$(echo $$logs | wc -w) handshake runs judged by the probes"

# Bench on RTL copies of the memory test that each break one rule
bist-faults:
	@mkdir -p build/bist-faults
	@python3 scripts/bist_runs.py --out build/bist-faults/runs.txt
	$(call FAULT_COPIES,bist-faults,tests/cases/bist_*.patch,tb/runs.txt build/bist-faults/runs.txt,build/bist-faults)

# Edge case runs of the lanes, the interpolator and the commit
# They stand beside the gating runs in the sign-off's extra bench.
EDGE_RUNS = tests/edge_runs.txt
EDGE_DIR = build/edge-runs

# Edge case vectors, written again from the reference model
edge-cases:
	python3 tests/gen_edge_cases.py --out tests/cases

# Edge case runs on the RTL; the vectors must equal the generator's
edge-runs:
	@rm -rf $(EDGE_DIR) && mkdir -p $(EDGE_DIR)/cases
	python3 tests/gen_edge_cases.py --out $(EDGE_DIR)/cases > $(EDGE_DIR)/cases.log
	@for file in $(EDGE_DIR)/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "edge-runs: tests/cases/$$(basename $$file) differs from the generator's"; exit 1; }; \
	done
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+test=//; s/ +seed=/_/; s/ .*//'); \
	  $(call BENCH_SIMULATE,$(RTL_FILES)) $$plusargs > $(EDGE_DIR)/$$name.log 2>&1; \
	  if [ "$$(tail -1 $(EDGE_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "edge-runs: $$plusargs passed, $$(grep -c '^progress' $(EDGE_DIR)/$$name.log) progress lines"; passed=$$((passed + 1)); \
	  else \
	    tail -5 $(EDGE_DIR)/$$name.log; echo "edge-runs: $$plusargs failed"; failed=$$((failed + 1)); \
	  fi; \
	done < <(grep '^+' $(EDGE_RUNS)); \
	echo "edge-runs: $$passed passed, $$failed failed"; [ $$passed -gt 0 ] && [ $$failed -eq 0 ]

# Bench on RTL copies that each carry a sign-off mutant that a later run was written to catch
# The mutants that only the pulse count sees stand among the pulse faults.
MUTANT_FAULTS = $(filter-out $(wildcard tests/cases/mutant_seed*_pulse_*.patch),$(wildcard tests/cases/mutant_seed*.patch))
mutant-faults:
	@mkdir -p build/mutant-faults
	@python3 scripts/bist_runs.py --out build/mutant-faults/runs.txt
	$(call FAULT_COPIES,mutant-faults,$(MUTANT_FAULTS),tb/runs.txt $(GATING_RUNS) $(EDGE_RUNS) build/mutant-faults/runs.txt,build/mutant-faults)

