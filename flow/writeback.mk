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
	  --names $(WRITEBACK_DIR)/reports/register_names.txt --pins $(WRITEBACK_DIR)/reports/pins.txt --edits $@.part > $(WRITEBACK_DIR)/reports/patch.log 2>&1 \
	  || (grep -v 'differs at' $(WRITEBACK_DIR)/reports/patch.log | tail -20; false)
	grep '^writeback_patch:' $(WRITEBACK_DIR)/reports/patch.log
	mv $@.part $@

# Metal-only change: an edit list carried out on the release 3.1 routed layout
# The start is no prerequisite, so that a change never starts a layout stage, but its content is in
# the note with the edit list's, and the change runs again when either changes.
CHANGE_EDITS ?= $(WRITEBACK_DIR)/edits.txt
CHANGE_DIR ?= $(WRITEBACK_DIR)
CHANGE_START ?= $(FLOW_DIR)/final.odb
CHANGE_INPUTS = $(CHANGE_START) $(CHANGE_EDITS) flow/metal_change.tcl flow/extract.tcl $(LAYOUT_COMMON)
export CHANGE_EDITS CHANGE_DIR CHANGE_START

.PHONY: metal-change metal-change-gds metal-change-spef metal-change-layers metal-change-image metal-change-cases

metal-change: $(CHANGE_DIR)/final.odb
$(CHANGE_DIR)/change_inputs.md5: $(CHANGE_EDITS) flow/metal_change.tcl flow/extract.tcl $(LAYOUT_COMMON) content-force
	@$(call REQUIRE,$(CHANGE_START))
	@$(call CONTENT_NOTE,$@,$(CHANGE_INPUTS))
$(CHANGE_DIR)/final.odb: $(CHANGE_DIR)/change_inputs.md5
	$(call LAYOUT,flow/metal_change.tcl,placement power_grid routed route_violations clocked timed,$(CHANGE_DIR)/change.log)
	@grep '^Change: [0-9]' $(CHANGE_DIR)/change.log
$(CHANGE_DIR)/final.def $(CHANGE_DIR)/final.v $(CHANGE_DIR)/rerouted_nets.txt: $(CHANGE_DIR)/final.odb ;

# GDS of the change
metal-change-gds: $(CHANGE_DIR)/final.gds
$(CHANGE_DIR)/final.gds: $(CHANGE_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
		--gds $(CELL_GDS) --allow-empty 'fakeregfile_.*' $@ > $(CHANGE_DIR)/gds.log 2>&1 || (tail -5 $(CHANGE_DIR)/gds.log; false)

# Parasitics of the change, extracted as sign-off extracts them
metal-change-spef: $(CHANGE_DIR)/final.spef
$(CHANGE_DIR)/final.spef: $(CHANGE_DIR)/final.def flow/extract_def.tcl flow/settings.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@.part openroad -threads $(LAYOUT_THREADS) -no_splash -exit flow/extract_def.tcl \
		> $(CHANGE_DIR)/final_extract.log 2>&1 || (tail -4 $(CHANGE_DIR)/final_extract.log; false)
	mv $@.part $@

# GDS layers whose shapes differ from the release 3.1 layout's, the masks that the change costs
KLAYOUT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyp
metal-change-layers: $(CHANGE_DIR)/layers_diff.txt
$(CHANGE_DIR)/layers_diff.txt: $(CHANGE_DIR)/final.gds scripts/gds_layers_diff.py
	@$(call REQUIRE,$(FLOW_DIR)/final.gds)
	$(PYTHON_EXE) scripts/gds_layers_diff.py --names $(KLAYOUT_LAYERS) --threads $(LAYOUT_THREADS) $(FLOW_DIR)/final.gds $< \
		> $@.part || (cat $@.part; false)
	mv $@.part $@
	cat $@

# Picture of the change, 800 px wide, with every spare cell that the edit list names ringed
CHANGE_MARKS = $(CHANGE_DIR)/marks
metal-change-image: $(CHANGE_DIR)/metal_change.png
$(CHANGE_DIR)/metal_change.png: $(CHANGE_DIR)/final.def $(CHANGE_EDITS) flow/image.tcl
	rm -rf $(CHANGE_MARKS) && mkdir -p $(CHANGE_MARKS)
	spares=$$(sed 's/#.*//' $(CHANGE_EDITS) | awk '($$1 == "connect" || $$1 == "disconnect") && $$2 ~ /^spare_/ {print $$2}' | sort -u); \
	[ -n "$$spares" ] || { echo "metal-change-image: $(CHANGE_EDITS) names no spare cell"; exit 1; }; \
	IMAGE_DEF=$< IMAGE_PNG=$(CHANGE_DIR)/metal_change_plain.png IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	IMAGE_MARK="$$spares" IMAGE_MARKS="$$(for name in $$spares; do echo $(CHANGE_MARKS)/$$name.txt; done)" \
		openroad -no_splash -exit flow/image.tcl > $(CHANGE_DIR)/image.log 2>&1 || (tail -5 $(CHANGE_DIR)/image.log; false); \
	for name in $$spares; do \
	  [ $$(wc -l < $(CHANGE_MARKS)/$$name.txt) -eq 1 ] || { echo "metal-change-image: $$name is not in the layout once"; exit 1; }; \
	done
	convert $(CHANGE_DIR)/metal_change_plain.png -fill none -stroke yellow -strokewidth 2 \
	  -draw "$$(cat $(CHANGE_MARKS)/*.txt | awk '{printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 10, $$2}')" \
	  -colors 64 PNG8:$@

# Bad inputs of the change and of the layer comparison, each of which must fail
# One edit list names a pin that its cell does not have, another leaves a spare's old output net
# without pins. The GDS is a text file.
CHANGE_FAULTS_DIR = $(WRITEBACK_DIR)/faults
metal-change-cases: EXPECT_LABEL = metal-change-cases
metal-change-cases: FAULTS_DIR = $(CHANGE_FAULTS_DIR)
metal-change-cases:
	@$(call REQUIRE,$(CHANGE_START) $(FLOW_DIR)/final.gds)
	@$(call EXPECT_FAIL_RUN,metal_change_no_pin,$(MAKE) --no-print-directory metal-change \
	  CHANGE_EDITS=tests/cases/metal_change_no_pin.txt CHANGE_DIR=$(CHANGE_FAULTS_DIR)/metal_change_no_pin,\
	  metal_change_no_pin.txt:5: AND2x2_ASAP7_75t_L has no pin C)
	@$(call EXPECT_FAIL_RUN,metal_change_net_kept,$(MAKE) --no-print-directory metal-change \
	  CHANGE_EDITS=tests/cases/metal_change_net_kept.txt CHANGE_DIR=$(CHANGE_FAULTS_DIR)/metal_change_net_kept,\
	  1 touched nets have no pins or no driver)
	@$(call EXPECT_FAIL_RUN,gds_layers_not_gds,$(PYTHON_EXE) scripts/gds_layers_diff.py $(FLOW_DIR)/final.gds \
	  tests/cases/gds_layers_not_gds.gds,gds_layers_not_gds.gds cannot be read)

# Equivalence of the change, as a chain of two proofs
# The patched synthesis is proved equal to the patched RTL. The changed layout's netlist is then
# proved equal to that synthesis register by register: the two spare flops that hold new registers
# take those registers' names in a copy, and the reference gets the 82 spare flops that the change
# leaves unused, each tied as in the layout and with no load, so that every register has a partner.
.PHONY: writeback-equivalence writeback-equivalence-synth writeback-equivalence-change writeback-equivalence-fault
writeback-equivalence: writeback-equivalence-synth writeback-equivalence-change
writeback-equivalence-synth: RTL_FILES = $(WRITEBACK_RTL)
writeback-equivalence-synth: SYNTH_DIR = $(WRITEBACK_DIR)/synth
writeback-equivalence-synth: $(WRITEBACK_DIR)/synth/zrop.v
	$(call PROVE_EQUAL,$(WRITEBACK_DIR)/synth/zrop.v,build/equivalence-writeback-synth)

CHANGE_PROOF_DIR ?= build/equivalence-writeback-change
CHANGE_PROOF_INPUTS = $(CHANGE_PROOF_DIR)-inputs
writeback-equivalence-change: $(CHANGE_DIR)/final.odb $(WRITEBACK_DIR)/synth/zrop.v $(WRITEBACK_EDITS)
	rm -rf $(CHANGE_PROOF_INPUTS) && mkdir -p $(CHANGE_PROOF_INPUTS)
	python3 scripts/rename_instances.py $(CHANGE_DIR)/final.v $(WRITEBACK_DIR)/reports/register_names.txt \
	  $(CHANGE_PROOF_INPUTS)/renamed.v
	python3 scripts/drop_outputs.py $(CHANGE_PROOF_INPUTS)/renamed.v $(CHANGE_PROOF_INPUTS)/candidate.v scan_out
	python3 scripts/drop_outputs.py $(WRITEBACK_DIR)/synth/zrop.v $(CHANGE_PROOF_INPUTS)/synth.v scan_out
	python3 scripts/reference_spares.py --layout $(CHANGE_PROOF_INPUTS)/candidate.v --reference $(CHANGE_PROOF_INPUTS)/synth.v \
	  --clock core_clk --cell DFFHQNx1_ASAP7_75t_L $(CHANGE_PROOF_INPUTS)/golden.v
	$(call PROVE_PAIRED,$(CHANGE_PROOF_INPUTS)/golden.v,$(CHANGE_PROOF_INPUTS)/candidate.v,$(CHANGE_PROOF_DIR))

# The same proof on a change that leaves out the valid bits' shared end term, which must fail
# The eight AO22 gates that keep the valid bits lose their end term input, so that input stays on
# its tie, the layout stage routes the rest, and the valid bits are cleared at the end of a write-back.
PROOF_FAULT_DIR = $(WRITEBACK_DIR)/faults/proof_no_end_term
writeback-equivalence-fault: EXPECT_LABEL = writeback-equivalence-fault
writeback-equivalence-fault: FAULTS_DIR = $(PROOF_FAULT_DIR)
writeback-equivalence-fault: $(WRITEBACK_EDITS) $(WRITEBACK_DIR)/synth/zrop.v
	@$(call REQUIRE,$(CHANGE_START))
	rm -rf $(PROOF_FAULT_DIR) && mkdir -p $(PROOF_FAULT_DIR)
	awk '/^# /{block = $$2} !(block ~ /^keep_valid/ && $$1 == "connect" && $$3 == "A1") {print}' $(WRITEBACK_EDITS) \
	  > $(PROOF_FAULT_DIR)/edits.txt
	@dropped=$$(( $$(wc -l < $(WRITEBACK_EDITS)) - $$(wc -l < $(PROOF_FAULT_DIR)/edits.txt) )); \
	echo "writeback-equivalence-fault: $$dropped edits left out"; [ $$dropped -eq 8 ]
	$(MAKE) --no-print-directory metal-change CHANGE_EDITS=$(PROOF_FAULT_DIR)/edits.txt CHANGE_DIR=$(PROOF_FAULT_DIR)/change
	@$(call EXPECT_FAIL_RUN,no_end_term,$(MAKE) --no-print-directory writeback-equivalence-change \
	  CHANGE_EDITS=$(PROOF_FAULT_DIR)/edits.txt CHANGE_DIR=$(PROOF_FAULT_DIR)/change CHANGE_PROOF_DIR=$(PROOF_FAULT_DIR)/proof,\
	  $(EQUIVALENCE_DIFFERS))

# Own checks and the floorplan check on the changed layout, with the patched RTL for the reset check
WRITEBACK_CHECK_VARIABLES = FINAL_DEF=$(CHANGE_DIR)/final.def FINAL_NETLIST=$(CHANGE_DIR)/final.v \
	FINAL_SPEF=$(CHANGE_DIR)/final.spef SCAN_REPORT=$(FLOW_DIR)/reports/scan_chains.txt \
	CHECK_LAYOUT=$(CHANGE_DIR)/final.def CHECKS_DIR=build/checks-writeback RESET_X_ROOT=$(WRITEBACK_TREE)/
.PHONY: writeback-own-checks
writeback-own-checks: $(CHANGE_DIR)/final.spef writeback-tree
	@$(MAKE) --no-print-directory own-checks $(WRITEBACK_CHECK_VARIABLES)
	$(call CHECK_FLOORPLAN_ON,$(CHANGE_DIR)/final.def)

# Sign-off of the change at each speed grade, one after the other, then the own checks and the
# equivalence proofs on the changed layout
WRITEBACK_SIGNOFF_OUT ?= build/signoff-writeback
WRITEBACK_SIGNOFF_OUT_1200 ?= build/signoff-writeback-1200
.PHONY: writeback-signoff
writeback-signoff: writeback-tree $(WRITEBACK_DIR)/synth/zrop.v $(CHANGE_DIR)/final.gds $(CHANGE_DIR)/final.spef
	status=0; \
	$(SIGNOFF_WRITEBACK) --out $(WRITEBACK_SIGNOFF_OUT) || status=1; \
	$(SIGNOFF_WRITEBACK) -D grade=1200 --out $(WRITEBACK_SIGNOFF_OUT_1200) || status=1; \
	$(MAKE) writeback-own-checks writeback-equivalence writeback-equivalence-fault || status=1; \
	exit $$status

# Setup and hold slack at the change's register D pins, on the release 3.1 layout and on the
# change, at the slow and fast corners of the grade that the layout is built to
SLACK_DIR = $(WRITEBACK_DIR)/slacks
$(SLACK_DIR)/pins_after.txt: $(WRITEBACK_EDITS)
	mkdir -p $(@D)
	cp $(WRITEBACK_DIR)/reports/pins.txt $@
$(SLACK_DIR)/pins_before.txt: $(SLACK_DIR)/pins_after.txt
	grep -v '^spare_' $< > $@
$(SLACK_DIR)/before_%.txt: $(SLACK_DIR)/pins_before.txt scripts/change_slacks.tcl scripts/timing_session.tcl
	@SESSION_CORNER=$* SESSION_LIBERTY="$(CORNER_CELLS_$*) $(SRAM_LIB_TYPICAL)" SESSION_LAYOUT=$(FLOW_DIR)/final.def \
	SESSION_SDC=constraints/zrop_func.sdc SESSION_SDC_DROP= SESSION_SPEF=$(FLOW_DIR)/final.spef SESSION_DIR=$(SLACK_DIR)/before_$* \
	SESSION_PINS=$< SESSION_OUTPUT=$@.part $(call TIMING,scripts/change_slacks.tcl,$(SLACK_DIR)/before_$*.log)
	@mv $@.part $@
$(SLACK_DIR)/after_%.txt: $(SLACK_DIR)/pins_after.txt $(WRITEBACK_DIR)/final.spef scripts/change_slacks.tcl scripts/timing_session.tcl
	@SESSION_CORNER=$* SESSION_LIBERTY="$(CORNER_CELLS_$*) $(SRAM_LIB_TYPICAL)" SESSION_LAYOUT=$(WRITEBACK_DIR)/final.def \
	SESSION_SDC=constraints/zrop_func.sdc SESSION_SDC_DROP= SESSION_SPEF=$(WRITEBACK_DIR)/final.spef SESSION_DIR=$(SLACK_DIR)/after_$* \
	SESSION_PINS=$< SESSION_OUTPUT=$@.part $(call TIMING,scripts/change_slacks.tcl,$(SLACK_DIR)/after_$*.log)
	@mv $@.part $@
.PHONY: writeback-slacks
writeback-slacks: $(SLACK_DIR)/before_ss.txt $(SLACK_DIR)/before_ff.txt $(SLACK_DIR)/after_ss.txt $(SLACK_DIR)/after_ff.txt
	python3 scripts/change_slack_table.py $(SLACK_DIR)/before_ss.txt $(SLACK_DIR)/after_ss.txt \
	  $(SLACK_DIR)/before_ff.txt $(SLACK_DIR)/after_ff.txt \
	  | tee $(SLACK_DIR)/slacks.txt

# Port reference register of core_clk on the release 3.1 layout and on the change, at the slow and
# typical corners, with the arrivals of the two registers that sign-off took on each
TRACE_DIR = $(WRITEBACK_DIR)/reference
TRACE_PINS = u_core.gen_bank[4].u_slice.write_mask[11]$$_DFF_P_/CLK u_core.u_l2_port.l2_wreq_addr[11]$$_DFFE_PP_/CLK
$(TRACE_DIR)/before_%.txt: scripts/reference_trace.tcl scripts/timing_session.tcl
	@mkdir -p $(@D)
	@SESSION_CORNER=$* SESSION_LIBERTY="$(CORNER_CELLS_$*) $(SRAM_LIB_TYPICAL)" SESSION_LAYOUT=$(FLOW_DIR)/final.def \
	SESSION_SDC=constraints/zrop_func.sdc SESSION_SDC_DROP= SESSION_SPEF=$(FLOW_DIR)/final.spef SESSION_DIR=$(TRACE_DIR)/before_$* \
	SESSION_PINS='$(TRACE_PINS)' SESSION_OUTPUT=$@.part $(call TIMING,scripts/reference_trace.tcl,$(TRACE_DIR)/before_$*.log)
	@mv $@.part $@
$(TRACE_DIR)/after_%.txt: $(WRITEBACK_DIR)/final.spef scripts/reference_trace.tcl scripts/timing_session.tcl
	@mkdir -p $(@D)
	@SESSION_CORNER=$* SESSION_LIBERTY="$(CORNER_CELLS_$*) $(SRAM_LIB_TYPICAL)" SESSION_LAYOUT=$(WRITEBACK_DIR)/final.def \
	SESSION_SDC=constraints/zrop_func.sdc SESSION_SDC_DROP= SESSION_SPEF=$(WRITEBACK_DIR)/final.spef SESSION_DIR=$(TRACE_DIR)/after_$* \
	SESSION_PINS='$(TRACE_PINS)' SESSION_OUTPUT=$@.part $(call TIMING,scripts/reference_trace.tcl,$(TRACE_DIR)/after_$*.log)
	@mv $@.part $@
.PHONY: writeback-reference-trace
writeback-reference-trace: $(TRACE_DIR)/before_ss.txt $(TRACE_DIR)/after_ss.txt $(TRACE_DIR)/before_tt.txt $(TRACE_DIR)/after_tt.txt
	@for file in $^; do echo "== $$file"; cat $$file; done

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
