# Release 3.2: write-back broadcast as a metal-only change on the release 3.1 layout

WRITEBACK_DIR = build/writeback
WRITEBACK_TREE = $(WRITEBACK_DIR)/tree
WRITEBACK_PATCHES = $(sort $(wildcard eco/*.patch))
WRITEBACK_SOURCES = design.json $(shell find rtl tb model tests formal -type f -not -path '*__pycache__*' 2>/dev/null | sort)
WRITEBACK_RTL = $(addprefix $(WRITEBACK_TREE)/,$(RTL_FILES))
SIGNOFF_WRITEBACK = signoff run signoff/zrop_writeback.toml -j $(THREADS) -D synth=$(WRITEBACK_DIR)/synth \
	-D change=$(WRITEBACK_DIR) -D flow=$(FLOW_DIR)

.PHONY: writeback-tree writeback-synth writeback-registers bench-writeback bench-writeback-ci model-tests-writeback \
	model-writeback cases-writeback

# Note the content of a stage's inputs, and touch the note only when it changes
# A stage that depends on the note reruns when what it reads changes, not when only dates do.
CONTENT_NOTE = mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
content-force:

# Patched copy of the sources
writeback-tree: $(WRITEBACK_TREE)/design.json
$(WRITEBACK_TREE)/design.json: $(WRITEBACK_PATCHES) $(WRITEBACK_SOURCES) scripts/eco_tree.py
	python3 scripts/eco_tree.py --tree $(WRITEBACK_TREE) $(WRITEBACK_PATCHES)

# Bench of the patched copy on the patched RTL
bench-writeback: writeback-tree
	$(SIGNOFF_WRITEBACK) --only design,bench --out build/signoff-writeback-bench
bench-writeback-ci: writeback-tree
	$(SIGNOFF_WRITEBACK) --only design,bench,mutants,coverage --out build/signoff-writeback-ci

# Reference model tests of the patched copy
model-tests-writeback: writeback-tree
	cd $(WRITEBACK_TREE) && python3 -m pytest -q -p no:cacheprovider model/

# Bench vectors of the patched copy, which must equal those that its generator writes
cases-writeback: writeback-tree
	rm -rf $(WRITEBACK_DIR)/cases && mkdir -p $(WRITEBACK_DIR)/cases
	cd $(WRITEBACK_TREE) && python3 tb/gen_cases.py --out $(CURDIR)/$(WRITEBACK_DIR)/cases > /dev/null
	@for file in $(WRITEBACK_DIR)/cases/*.hex; do \
	  cmp -s $$file $(WRITEBACK_TREE)/tests/cases/$$(basename $$file) \
	    || { echo "cases-writeback: tests/cases/$$(basename $$file) of the patched copy differs from its generator's"; exit 1; }; \
	done
	@echo "cases-writeback: $$(ls $(WRITEBACK_DIR)/cases/*.hex | wc -l) vector files equal the generator's"

# Murphi models of the patched copy, outside CI
model-writeback: writeback-tree
	scripts/model_check.sh $(WRITEBACK_TREE)/formal $(WRITEBACK_DIR)/murphi

# Synthesis of the patched RTL
writeback-synth: $(WRITEBACK_DIR)/synth/zrop.v
$(WRITEBACK_DIR)/synth/inputs.md5: $(WRITEBACK_TREE)/design.json tools/synth.tcl flow/settings.tcl $(SYNTH_SDC) $(GRADE_FILE) content-force
	@$(call CONTENT_NOTE,$@,$(WRITEBACK_RTL) tools/synth.tcl flow/settings.tcl $(SYNTH_SDC) $(GRADE_FILE))
$(WRITEBACK_DIR)/synth/zrop.v: SYNTH_DIR = $(WRITEBACK_DIR)/synth
$(WRITEBACK_DIR)/synth/zrop.v: RTL_FILES = $(WRITEBACK_RTL)
$(WRITEBACK_DIR)/synth/zrop.v: $(WRITEBACK_DIR)/synth/inputs.md5
	mkdir -p $(@D)
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# Registers whose next state the change alters, from the release 3.1 and patched netlists
writeback-registers: $(WRITEBACK_DIR)/registers/registers.txt
$(WRITEBACK_DIR)/registers/registers.txt: $(SYNTH_NETLIST) $(WRITEBACK_DIR)/synth/zrop.v
	$(call REGISTER_DIFF,$(SYNTH_NETLIST),$(WRITEBACK_DIR)/synth/zrop.v,$(WRITEBACK_DIR)/registers)
	cat $@

# Bank clock gating runs and pulse count of the patched copy on the patched RTL
# Both run inside the copy, so that the bench reads the copy's vectors and the count reads the copy's run lists.
WRITEBACK_ROOT = $(CURDIR)/$(WRITEBACK_TREE)
WRITEBACK_PULSE_DIR = $(CURDIR)/$(WRITEBACK_DIR)/pulse
WRITEBACK_PULSE_COUNT = python3 $(CURDIR)/scripts/count_bank_pulses.py --work $(WRITEBACK_PULSE_DIR)
WRITEBACK_BENCH_FILES = $(addprefix $(WRITEBACK_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
WRITEBACK_TRACE = $(call BENCH_TRACE,$(addprefix $(CURDIR)/,$(WRITEBACK_RTL)))

.PHONY: gating-runs-writeback pulse-count-writeback writeback-faults
gating-runs-writeback pulse-count-writeback writeback-faults: BENCH_FILES = $(WRITEBACK_BENCH_FILES)
gating-runs-writeback pulse-count-writeback writeback-faults: MACRO_MODELS := $(addprefix $(WRITEBACK_ROOT)/,$(MACRO_MODELS))

# Gating runs of the copy, whose vectors must equal its generator's
gating-runs-writeback: writeback-tree
	rm -rf $(WRITEBACK_PULSE_DIR)/cases && mkdir -p $(WRITEBACK_PULSE_DIR)/cases
	cd $(WRITEBACK_TREE) && python3 tests/gen_gating_cases.py --out $(WRITEBACK_PULSE_DIR)/cases > $(WRITEBACK_PULSE_DIR)/cases.log
	@for file in $(WRITEBACK_PULSE_DIR)/cases/*.hex; do \
	  cmp -s $$file $(WRITEBACK_TREE)/tests/cases/$$(basename $$file) \
	    || { echo "gating-runs-writeback: tests/cases/$$(basename $$file) of the patched copy differs from its generator's"; exit 1; }; \
	done
	cd $(WRITEBACK_TREE) && $(WRITEBACK_PULSE_COUNT) --simulate "$(WRITEBACK_TRACE)" --runs tests/gating_runs.txt \
	  --expected-only --scenarios --need-scenarios

# Bank clock pulses of every run of the copy's bench and gating runs against the plan's rules
pulse-count-writeback: writeback-tree
	cd $(WRITEBACK_TREE) && $(WRITEBACK_PULSE_COUNT) --simulate "$(WRITEBACK_TRACE)" --design-runs --runs tests/gating_runs.txt

# Bench on copies of the patched RTL that follow a rejected rule of the write-back, each of which must fail
# Each patch in the copy's tests/cases names its run on its line "Run:" and a line of the failing bench on "Expect:".
writeback-faults: writeback-tree
	@passed=0; failed=0; \
	for patch in $(WRITEBACK_TREE)/tests/cases/writeback_*.patch; do \
	  [ -f $$patch ] || { echo "writeback-faults: no fault patch in the copy's tests/cases"; exit 1; }; \
	  fault=$$(basename $$patch .patch); copy=$(WRITEBACK_DIR)/faults/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(WRITEBACK_TREE)/rtl $$copy/; \
	  run=$$(sed -n 's/^Run: //p' $$patch | head -1); expect=$$(sed -n 's/^Expect: //p' $$patch | head -1); \
	  plusargs=$$(cat $(WRITEBACK_TREE)/tb/runs.txt $(WRITEBACK_TREE)/tests/gating_runs.txt | grep -- "+test=$$run " | head -1); \
	  echo "writeback-faults: $$fault on run $$run, expecting '$$expect'"; \
	  if [ -z "$$expect" ] || [ -z "$$plusargs" ] || ! patch -s -d $$copy -p1 < $$patch; then \
	    echo "writeback-faults: $$fault did not apply, or names no run or line"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if (cd $(WRITEBACK_TREE) && $(call BENCH_SIMULATE,$(addprefix $(CURDIR)/$$copy/,$(RTL_FILES))) $$plusargs) \
	      > $$copy/bench.log 2>&1; then \
	    echo "writeback-faults: $$fault passed the bench"; failed=$$((failed + 1)); \
	  elif grep -q -- "$$expect" $$copy/bench.log && grep -q '^BENCH FAIL' $$copy/bench.log; then \
	    grep -- "$$expect" $$copy/bench.log | head -1; echo "writeback-faults: $$fault failed as expected"; \
	    passed=$$((passed + 1)); \
	  else \
	    tail -5 $$copy/bench.log; echo "writeback-faults: $$fault failed without the expected line"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "writeback-faults: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Leave the default goal to the including Makefile
.DEFAULT_GOAL :=
