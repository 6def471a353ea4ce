# Release 1.1: discard broadcast as a functional ECO on the release 1.0 database

DISCARD_DIR = build/discard
DISCARD_TREE = $(DISCARD_DIR)/tree
DISCARD_PATCHES = $(sort $(wildcard eco/*.patch))
DISCARD_SOURCES = design.json $(shell find rtl tb model tests/cases formal -type f -not -path '*__pycache__*' 2>/dev/null | sort)

.PHONY: discard-tree discard-synth discard-registers discard-eco discard-gds discard-equivalence discard-equivalence-synth discard-equivalence-eco discard-own-checks discard-image

# Note the content of a stage's inputs, and touch the note only when it changes
# A stage that depends on the note reruns when what it reads changes, not when only dates do.
CONTENT_NOTE = mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
content-force:

# Patched copy of the sources
discard-tree: $(DISCARD_TREE)/design.json
$(DISCARD_TREE)/design.json: $(DISCARD_PATCHES) $(DISCARD_SOURCES) scripts/discard_tree.py
	python3 scripts/discard_tree.py --tree $(DISCARD_TREE) $(DISCARD_PATCHES)

# Synthesis of the patched RTL
DISCARD_SYNTH_DIR = $(DISCARD_DIR)/synth
DISCARD_RTL := $(addprefix $(DISCARD_TREE)/,$(RTL_FILES))
discard-synth: $(DISCARD_SYNTH_DIR)/zrop.v
$(DISCARD_SYNTH_DIR)/inputs.md5: $(DISCARD_TREE)/design.json tools/synth.tcl flow/settings.tcl $(SYNTH_SDC) content-force
	@$(call CONTENT_NOTE,$@,$(DISCARD_RTL) tools/synth.tcl flow/settings.tcl $(SYNTH_SDC))
$(DISCARD_SYNTH_DIR)/zrop.v: SYNTH_DIR = $(DISCARD_SYNTH_DIR)
$(DISCARD_SYNTH_DIR)/zrop.v: RTL_FILES = $(DISCARD_RTL)
$(DISCARD_SYNTH_DIR)/zrop.v: $(DISCARD_SYNTH_DIR)/inputs.md5
	mkdir -p $(@D)
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# Registers whose next state the change alters, from the release 1.0 and patched netlists
discard-registers: $(DISCARD_DIR)/registers/registers.txt
$(DISCARD_DIR)/registers/registers.txt: $(SYNTH_NETLIST) $(DISCARD_SYNTH_DIR)/zrop.v
	$(call REGISTER_DIFF,$(SYNTH_NETLIST),$(DISCARD_SYNTH_DIR)/zrop.v,$(DISCARD_DIR)/registers)
	cat $@

# ECO on the release 1.0 final layout: patch, place, stitch, route, repair, fill and extract
DISCARD_INPUTS = $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef $(FLOW_DIR)/reports/scan_chains.txt \
	$(DISCARD_DIR)/registers/registers.txt flow/discard_eco.tcl flow/extract.tcl $(LAYOUT_COMMON)
discard-eco: $(DISCARD_DIR)/final.odb
$(DISCARD_DIR)/eco_inputs.md5: $(DISCARD_INPUTS) content-force
	@$(call CONTENT_NOTE,$@,$(DISCARD_INPUTS))
$(DISCARD_DIR)/final.odb: $(DISCARD_DIR)/eco_inputs.md5
	mkdir -p $(DISCARD_DIR)/reports
	DISCARD_START=$(FLOW_DIR)/final.odb DISCARD_START_SPEF=$(FLOW_DIR)/final.spef DISCARD_DIR=$(DISCARD_DIR) \
	DISCARD_REGISTERS=$(DISCARD_DIR)/registers/registers.txt DISCARD_SCAN_REPORT=$(FLOW_DIR)/reports/scan_chains.txt \
	$(call LAYOUT,flow/discard_eco.tcl,placement power_grid routed route_violations clocked timed,$(DISCARD_DIR)/eco.log)
	grep '^Discard ECO:' $(DISCARD_DIR)/eco.log
$(DISCARD_DIR)/final.def $(DISCARD_DIR)/final.v $(DISCARD_DIR)/final.spef: $(DISCARD_DIR)/final.odb ;

# GDS of the ECO layout
discard-gds: $(DISCARD_DIR)/final.gds
$(DISCARD_DIR)/final.gds: $(DISCARD_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
		--gds $(CELL_GDS) --allow-empty 'fakeregfile_.*' $@ > $(DISCARD_DIR)/gds.log 2>&1 || (tail -5 $(DISCARD_DIR)/gds.log; false)

# Equivalence of the ECO netlist with the patched RTL, in two proofs
# The patched synthesis is proved equal to the patched RTL with its own stages as hints. The ECO
# netlist is then proved equal to that synthesis register by register, with the added flop given
# the name that synthesis gives its register.
discard-equivalence: discard-equivalence-synth discard-equivalence-eco
discard-equivalence-synth: EQ_NETLIST = $(DISCARD_SYNTH_DIR)/zrop.v
discard-equivalence-synth: EQ_DIR = build/equivalence-discard-synth
discard-equivalence-synth: RTL_FILES = $(DISCARD_RTL)
discard-equivalence-synth: SYNTH_DIR = $(DISCARD_SYNTH_DIR)
discard-equivalence-synth: $(DISCARD_SYNTH_DIR)/zrop.v
	$(call PROVE_EQUAL,$(EQ_NETLIST),$(EQ_DIR))
discard-equivalence-eco: $(DISCARD_DIR)/final.odb $(DISCARD_SYNTH_DIR)/zrop.v
	mkdir -p build/equivalence-discard-eco-inputs
	python3 scripts/drop_outputs.py $(DISCARD_SYNTH_DIR)/zrop.v build/equivalence-discard-eco-inputs/golden.v scan_out
	python3 scripts/drop_outputs.py $(DISCARD_DIR)/final.v build/equivalence-discard-eco-inputs/dropped.v scan_out
	python3 scripts/rename_cells.py build/equivalence-discard-eco-inputs/dropped.v $(DISCARD_DIR)/reports/register_names.txt \
	  build/equivalence-discard-eco-inputs/candidate.v
	$(call PROVE_PAIRED,build/equivalence-discard-eco-inputs/golden.v,build/equivalence-discard-eco-inputs/candidate.v,build/equivalence-discard-eco)

# The own checks and the floorplan check on the ECO layout, with the patched RTL for the reset check
DISCARD_CHECK_VARIABLES = FINAL_DEF=$(DISCARD_DIR)/final.def FINAL_NETLIST=$(DISCARD_DIR)/final.v \
	FINAL_SPEF=$(DISCARD_DIR)/final.spef SCAN_REPORT=$(DISCARD_DIR)/reports/scan_chains.txt \
	CHECK_LAYOUT=$(DISCARD_DIR)/final.def CHECKS_DIR=build/checks-discard RESET_X_ROOT=$(DISCARD_TREE)/
discard-own-checks: $(DISCARD_DIR)/final.odb
	@$(MAKE) --no-print-directory own-checks $(DISCARD_CHECK_VARIABLES)
	$(call CHECK_FLOORPLAN_ON,$(DISCARD_DIR)/final.def)

# Picture of the ECO layout, each added cell ringed in white
discard-image: $(DISCARD_DIR)/zrop_eco.png
$(DISCARD_DIR)/zrop_eco.png: $(DISCARD_DIR)/final.def flow/image_eco.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(DISCARD_DIR)/zrop_eco_plain.png IMAGE_MARKS=$(DISCARD_DIR)/eco_marks.txt \
	IMAGE_MARK='eco_discard_*' IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/image_eco.tcl > $(DISCARD_DIR)/image.log 2>&1
	convert $(DISCARD_DIR)/zrop_eco_plain.png -fill none -stroke white -strokewidth 3 \
	  -draw "$$(awk '{printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 7, $$2}' $(DISCARD_DIR)/eco_marks.txt)" \
	  -colors 64 PNG8:$@

# Leave the default goal to the including Makefile
.DEFAULT_GOAL :=
