# Release 3.2: write-back broadcast as a metal-only change on the release 3.1 layout

WRITEBACK_DIR = build/writeback
WRITEBACK_TREE = $(WRITEBACK_DIR)/tree
WRITEBACK_PATCHES = $(sort $(wildcard eco/*.patch))
WRITEBACK_SOURCES = design.json $(shell find rtl tb model tests formal -type f -not -path '*__pycache__*' 2>/dev/null | sort)
WRITEBACK_RTL := $(addprefix $(WRITEBACK_TREE)/,$(RTL_FILES))
SIGNOFF_WRITEBACK = signoff run signoff/zrop_writeback.toml -j $(THREADS) -D synth=$(WRITEBACK_DIR)/synth \
	-D change=$(WRITEBACK_DIR) -D flow=$(FLOW_DIR)

.PHONY: writeback-tree writeback-synth writeback-edits bench-writeback bench-writeback-ci model-tests-writeback \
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

# Patch check, spare mapping and edit list on the release 3.1 routed netlist
# The patch table is checked against the patched synthesis on random words of every register
# and input; the equivalence proof of the changed layout follows the change.
WRITEBACK_EDITS = $(WRITEBACK_DIR)/edits.txt
writeback-edits: $(WRITEBACK_EDITS)
$(WRITEBACK_DIR)/patch_inputs.md5: $(WRITEBACK_DIR)/synth/zrop.v $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def flow/writeback_patch.txt \
	scripts/writeback_patch.py scripts/eco_match.py scripts/liberty.py content-force
	@$(call CONTENT_NOTE,$@,$(filter-out content-force,$^))
$(WRITEBACK_EDITS): $(WRITEBACK_DIR)/patch_inputs.md5
	mkdir -p $(WRITEBACK_DIR)/reports
	python3 scripts/writeback_patch.py --old $(FLOW_DIR)/final.v --new $(WRITEBACK_DIR)/synth/zrop.v \
	  --patch flow/writeback_patch.txt --def $(FLOW_DIR)/final.def --lib $(LIB_SLOW) \
	  --changes $(WRITEBACK_DIR)/reports/registers.txt --table $(WRITEBACK_DIR)/reports/spare_map.tsv \
	  --names $(WRITEBACK_DIR)/reports/register_names.txt --edits $@.part > $(WRITEBACK_DIR)/reports/patch.log 2>&1 \
	  || (grep -v 'differs at' $(WRITEBACK_DIR)/reports/patch.log | tail -20; false)
	grep '^writeback_patch:' $(WRITEBACK_DIR)/reports/patch.log
	mv $@.part $@

# Leave the default goal to the including Makefile
.DEFAULT_GOAL :=
