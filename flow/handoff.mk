# Hand-off views for chip integration, from the final layout

HANDOFF_FROM = $(FLOW_DIR)
HANDOFF_DIR = build/handoff
HANDOFF_CHECKS_DIR = build/checks
HANDOFF_CHECKS = $(HANDOFF_CHECKS_DIR)/handoff
HANDOFF_KIT = $(HANDOFF_CHECKS)/kit
HANDOFF_MODES = func shift
HANDOFF_LAYOUT = $(HANDOFF_FROM)/final.def
HANDOFF_FLOW = $(HANDOFF_FROM)/final.gds $(HANDOFF_LAYOUT) $(HANDOFF_FROM)/final.v $(HANDOFF_FROM)/final.spef

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,zrop.gds zrop.v zrop.spef zrop.lef zrop.pins \
	$(foreach corner,$(CORNERS),zrop_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),zrop_$(mode).sdc))
HANDOFF_READBACKS = $(addprefix $(HANDOFF_CHECKS)/,$(foreach mode,$(HANDOFF_MODES),sdc_$(mode).txt) \
	$(foreach corner,$(CORNERS),model_$(corner).txt) lef.txt gds.txt abutment.txt)
HANDOFF_READBACKS += $(HANDOFF_CHECKS)/pins_release_1_1.txt

OPENSTA = sta -no_splash -threads 4 -exit
OPENROAD = openroad -no_splash -threads 4 -exit

.PHONY: handoff handoff-views handoff-faults

# The parasitics come with the final database
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

# Every pin of the abstract against release 1.1's, whose pin blocks are kept in flow/
RELEASE_1_1_PINS = flow/zrop_release_1_1_pins.lef
$(HANDOFF_CHECKS)/pins_release_1_1.txt: $(HANDOFF_DIR)/zrop.lef $(RELEASE_1_1_PINS) scripts/check_same_pins.py
	@mkdir -p $(@D)
	set -o pipefail; python3 scripts/check_same_pins.py $< $(RELEASE_1_1_PINS) | tee $@.part
	@mv $@.part $@

# Final layout first, then the views and their read-back in a second pass
# The second pass names the final files as the views' layout, which the checks would otherwise
# take only if they existed when make started.
handoff: $(HANDOFF_FLOW)
	@$(MAKE) --no-print-directory handoff-views CHECK_LAYOUT=$(HANDOFF_LAYOUT) FINAL_DEF=$(HANDOFF_LAYOUT) \
	  FINAL_NETLIST=$(HANDOFF_FROM)/final.v FINAL_SPEF=$(HANDOFF_FROM)/final.spef CHECKS_DIR=$(HANDOFF_CHECKS_DIR)

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_READBACKS)
	@echo "handoff: every view read back"
	@tail -q -n 1 $(HANDOFF_READBACKS)
	ls -l $(HANDOFF_DIR)

# Copies of the layout's files and views
$(HANDOFF_DIR)/zrop.gds: $(HANDOFF_FROM)/final.gds
$(HANDOFF_DIR)/zrop.v: $(HANDOFF_FROM)/final.v
$(HANDOFF_DIR)/zrop.spef: $(HANDOFF_FROM)/final.spef
$(HANDOFF_DIR)/zrop.lef: $(VIEWS_DIR)/zrop.lef
$(HANDOFF_DIR)/zrop.pins: flow/zrop.pins
$(HANDOFF_DIR)/zrop.gds $(HANDOFF_DIR)/zrop.v $(HANDOFF_DIR)/zrop.spef $(HANDOFF_DIR)/zrop.lef $(HANDOFF_DIR)/zrop.pins:
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/zrop_%.lib: $(VIEWS_DIR)/zrop_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The SRAM's typical view under a library name for each corner, so that one session reads all three
$(HANDOFF_KIT)/sram_%.lib: $(SRAM_LIB_TYPICAL)
	@mkdir -p $(@D)
	sed '1s/^library(\([^)]*\))/library(\1_$*)/' $< > $@

# Standalone constraints of each mode, and the layout tool's slacks with the source and with them
HANDOFF_SESSION_INPUTS = HANDOFF_CORNERS="$(CORNERS)" HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) \
	HANDOFF_SPEF=$(HANDOFF_FROM)/final.spef \
	$(foreach corner,$(CORNERS),HANDOFF_CELLS_$(corner)="$(CORNER_CELLS_$(corner))" \
	  HANDOFF_SRAM_$(corner)=$(HANDOFF_KIT)/sram_$(corner).lib)
HANDOFF_SESSION_FILES = flow/handoff_sdc.tcl scripts/worst_slack.tcl $(HANDOFF_LAYOUT) $(HANDOFF_FROM)/final.spef \
	$(foreach corner,$(CORNERS),$(HANDOFF_KIT)/sram_$(corner).lib)
$(HANDOFF_DIR)/zrop_%.sdc: constraints/zrop_%.sdc $(HANDOFF_SESSION_FILES)
	@mkdir -p $(@D) $(HANDOFF_CHECKS)
	@echo "handoff: $* constraints from $< for $(HANDOFF_LAYOUT)"
	@$(HANDOFF_SESSION_INPUTS) HANDOFF_SOURCE=$< HANDOFF_OUTPUT=$@ HANDOFF_SLACKS=$(HANDOFF_CHECKS)/source_$*.txt \
	$(call HANDOFF_SESSION,flow/handoff_sdc.tcl,$(HANDOFF_CHECKS)/write_$*.log)
$(HANDOFF_CHECKS)/source_%.txt: $(HANDOFF_DIR)/zrop_%.sdc ;
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/source_$(mode).txt $(HANDOFF_CHECKS)/reread_$(mode).txt)
$(HANDOFF_CHECKS)/reread_%.txt: $(HANDOFF_DIR)/zrop_%.sdc $(HANDOFF_SESSION_FILES)
	@echo "handoff: $* constraints read again by the layout tool"
	@$(HANDOFF_SESSION_INPUTS) HANDOFF_SOURCE=$< HANDOFF_OUTPUT= HANDOFF_SLACKS=$@.part \
	$(call HANDOFF_SESSION,flow/handoff_sdc.tcl,$(HANDOFF_CHECKS)/reread_$*.log)
	@mv $@.part $@

# The kit's sequential libraries for OpenSTA, with unconditional clock gate arcs
# OpenSTA turns a clock gate's unconditional CLK to GCLK arc off once a conditional arc between the
# same pins is known to hold. Under scan_en = 1 no rising edge then passes a clock gate, and the
# gated registers go untimed. The copies drop the conditions, whose arcs only repeat the fall.
readback_cells = $(foreach lib,$(CORNER_CELLS_$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_KIT)/$(notdir $(lib)),$(lib)))
$(HANDOFF_KIT)/asap7sc7p5t_SEQ_%: $(KIT_LIBS)/asap7sc7p5t_SEQ_% scripts/unconditional_clock_gates.py
	@mkdir -p $(@D)
	python3 scripts/unconditional_clock_gates.py $< $@

# Each mode's constraints in OpenSTA at each corner, with the netlist and parasitics handed off, and
# the source constraints in the same session for comparison
# $(call SDC_READBACK,mode,corner,output name,constraints,built tree)
define SDC_READBACK
$(HANDOFF_CHECKS)/$(3)_$(1)_$(2).txt: $(4) $(HANDOFF_DIR)/zrop.v $(HANDOFF_DIR)/zrop.spef \
	  $(call readback_cells,$(2)) scripts/readback_sdc.tcl scripts/worst_slack.tcl
	@echo "handoff: $(1) constraints $(4) read in OpenSTA at corner $(2)"
	@READBACK_CORNER=$(2) READBACK_LIBERTY="$(call readback_cells,$(2)) $(SRAM_LIB_TYPICAL)" \
	READBACK_NETLIST=$(HANDOFF_DIR)/zrop.v READBACK_SPEF=$(HANDOFF_DIR)/zrop.spef \
	READBACK_SDC=$(4) READBACK_BUILT_TREE=$(5) READBACK_SLACKS=$$@.part \
	$(OPENSTA) scripts/readback_sdc.tcl > $(HANDOFF_CHECKS)/$(3)_$(1)_$(2).log 2>&1 \
	|| (tail -20 $(HANDOFF_CHECKS)/$(3)_$(1)_$(2).log; false)
	@mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call SDC_READBACK,$(mode),$(corner),readback,$(HANDOFF_DIR)/zrop_$(mode).sdc,0))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call SDC_READBACK,$(mode),$(corner),original,constraints/zrop_$(mode).sdc,1))))

# Compare: the text with its source, the layout tool exactly, OpenSTA in worst slack and without a warning
# $(call HANDOFF_COMPARE,mode,folder of the slacks,written constraints)
HANDOFF_COMPARE = python3 scripts/check_handoff_sdc.py --mode $(1) --source-sdc constraints/zrop_$(1).sdc \
	--written-sdc $(3) --source $(2)/source_$(1).txt --reread $(2)/reread_$(1).txt \
	$(foreach corner,$(CORNERS),$(corner)=$(2)/readback_$(1)_$(corner).txt,$(2)/readback_$(1)_$(corner).log,$(2)/original_$(1)_$(corner).txt)
$(HANDOFF_CHECKS)/sdc_%.txt: $(HANDOFF_CHECKS)/source_%.txt $(HANDOFF_CHECKS)/reread_%.txt \
	  $(foreach corner,$(CORNERS),$(HANDOFF_CHECKS)/readback_%_$(corner).txt $(HANDOFF_CHECKS)/original_%_$(corner).txt) \
	  scripts/check_handoff_sdc.py
	set -o pipefail; $(call HANDOFF_COMPARE,$*,$(HANDOFF_CHECKS),$(HANDOFF_DIR)/zrop_$*.sdc) | tee $@.part
	@mv $@.part $@

# Abstract and each timing model in OpenROAD, linked around one instance
# A warning of the session, such as a pin that the abstract and the model do not share, fails it.
MODEL_READBACK = READBACK_CORNER=$(1) READBACK_LEF=$(2) READBACK_MODEL=$(3) READBACK_NETLIST=$(4) \
	$(OPENROAD) scripts/readback_model.tcl > $(5) 2>&1 || (tail -20 $(5); false) && \
	if grep -E '^\[(WARNING|ERROR)' $(5); then echo "FAIL  the session warned"; false; fi
$(HANDOFF_CHECKS)/model_%.txt: $(HANDOFF_DIR)/zrop.lef $(HANDOFF_DIR)/zrop_%.lib scripts/readback_model.tcl
	@mkdir -p $(@D)
	@python3 scripts/check_liberty_agreement.py context $(HANDOFF_DIR)/zrop_$*.lib $(HANDOFF_CHECKS)/context_$*.v
	@echo "handoff: abstract and corner $* model read back in OpenROAD"
	@$(call MODEL_READBACK,$*,$(HANDOFF_DIR)/zrop.lef,$(HANDOFF_DIR)/zrop_$*.lib,$(HANDOFF_CHECKS)/context_$*.v,$(HANDOFF_CHECKS)/model_$*.log)
	@grep '^Model readback:' $(HANDOFF_CHECKS)/model_$*.log | tee $@.part
	@mv $@.part $@

# Abstract against the routed layout: outline, pins, supply pins, obstructions
$(HANDOFF_CHECKS)/lef.txt: $(HANDOFF_DIR)/zrop.lef $(HANDOFF_LAYOUT) scripts/check_handoff_lef.py
	@mkdir -p $(@D)
	set -o pipefail; python3 scripts/check_handoff_lef.py $< --def $(HANDOFF_LAYOUT) | tee $@.part
	@mv $@.part $@

# GDS in KLayout against the abstract
$(HANDOFF_CHECKS)/gds.txt: $(HANDOFF_DIR)/zrop.gds $(HANDOFF_DIR)/zrop.lef scripts/check_handoff_gds.py \
	  scripts/check_handoff_lef.py
	@mkdir -p $(@D)
	set -o pipefail; $(PYTHON_EXE) scripts/check_handoff_gds.py $< --lef $(HANDOFF_DIR)/zrop.lef \
	  --tech $(KLAYOUT_TECH) | tee $@.part
	@mv $@.part $@

# North and south pins of the abstract that is handed off
$(HANDOFF_CHECKS)/abutment.txt: $(HANDOFF_DIR)/zrop.lef scripts/check_abutment.py
	@mkdir -p $(@D)
	set -o pipefail; python3 scripts/check_abutment.py $< | tee $@.part
	@mv $@.part $@

# Run a read-back on its bad input: $(call HANDOFF_FAULT,case,command,line that its miss prints)
HANDOFF_FAULTS = $(FAULTS_DIR)/handoff
HANDOFF_COMMA := ,
HANDOFF_FAULT = echo "handoff-faults: $(1)"; \
	if ( $(2) ) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
	  echo "handoff-faults: $(1) passed the read-back, which must fail on it"; false; \
	elif grep -q -- '$(3)' $(HANDOFF_FAULTS)/$(1).log; then \
	  grep -- '$(3)' $(HANDOFF_FAULTS)/$(1).log | head -3; echo "handoff-faults: $(1) failed as expected"; \
	else \
	  tail -15 $(HANDOFF_FAULTS)/$(1).log; echo "handoff-faults: $(1) failed without the line '$(3)'"; false; \
	fi

# Each read-back on its bad input: a port name that the netlist lacks, a lost exception reason, a
# lost ground pin, an outline taller than the layout, a model pin that the abstract lacks, and a
# south pin moved from where release 1.1 has it
handoff-faults: handoff
	@mkdir -p $(HANDOFF_FAULTS)
	@sed -f tests/cases/handoff_sdc_lost_port.sed $(HANDOFF_DIR)/zrop_func.sdc > $(HANDOFF_FAULTS)/zrop_func.sdc
	@cp $(HANDOFF_CHECKS)/source_func.txt $(HANDOFF_CHECKS)/reread_func.txt $(HANDOFF_FAULTS)/
	@$(call HANDOFF_FAULT,sdc_lost_port,READBACK_CORNER=ss READBACK_LIBERTY="$(call readback_cells,ss) $(SRAM_LIB_TYPICAL)" \
	  READBACK_NETLIST=$(HANDOFF_DIR)/zrop.v READBACK_SPEF=$(HANDOFF_DIR)/zrop.spef \
	  READBACK_SDC=$(HANDOFF_FAULTS)/zrop_func.sdc READBACK_BUILT_TREE=0 READBACK_SLACKS=$(HANDOFF_FAULTS)/readback_func_ss.txt \
	  $(OPENSTA) scripts/readback_sdc.tcl > $(HANDOFF_FAULTS)/readback_func_ss.log 2>&1; \
	  python3 scripts/check_handoff_sdc.py --mode func --source-sdc constraints/zrop_func.sdc \
	  --written-sdc $(HANDOFF_FAULTS)/zrop_func.sdc --source $(HANDOFF_FAULTS)/source_func.txt \
	  --reread $(HANDOFF_FAULTS)/reread_func.txt \
	  ss=$(HANDOFF_FAULTS)/readback_func_ss.txt$(HANDOFF_COMMA)$(HANDOFF_FAULTS)/readback_func_ss.log$(HANDOFF_COMMA)$(HANDOFF_CHECKS)/original_func_ss.txt,FAIL  ss: reading the constraints)
	@sed -f tests/cases/handoff_sdc_lost_reason.sed $(HANDOFF_DIR)/zrop_func.sdc > $(HANDOFF_FAULTS)/lost_reason.sdc
	@$(call HANDOFF_FAULT,sdc_lost_reason,$(call HANDOFF_COMPARE,func,$(HANDOFF_CHECKS),$(HANDOFF_FAULTS)/lost_reason.sdc),comments of the source are lost)
	@sed -f tests/cases/handoff_lef_no_ground.sed $(HANDOFF_DIR)/zrop.lef > $(HANDOFF_FAULTS)/no_ground.lef
	@$(call HANDOFF_FAULT,lef_no_ground,python3 scripts/check_handoff_lef.py $(HANDOFF_FAULTS)/no_ground.lef \
	  --def $(HANDOFF_LAYOUT),FAIL  VSS has USE)
	@sed -f tests/cases/handoff_lef_tall.sed $(HANDOFF_DIR)/zrop.lef > $(HANDOFF_FAULTS)/tall.lef
	@$(call HANDOFF_FAULT,gds_tall_outline,$(PYTHON_EXE) scripts/check_handoff_gds.py $(HANDOFF_DIR)/zrop.gds \
	  --lef $(HANDOFF_FAULTS)/tall.lef --tech $(KLAYOUT_TECH),FAIL  the bounding box)
	@sed -f tests/cases/handoff_model_lost_pin.sed $(HANDOFF_DIR)/zrop_ss.lib > $(HANDOFF_FAULTS)/lost_pin.lib
	@python3 scripts/check_liberty_agreement.py context $(HANDOFF_FAULTS)/lost_pin.lib $(HANDOFF_FAULTS)/context_lost_pin.v
	@$(call HANDOFF_FAULT,model_lost_pin,$(call MODEL_READBACK,ss,$(HANDOFF_DIR)/zrop.lef,$(HANDOFF_FAULTS)/lost_pin.lib,$(HANDOFF_FAULTS)/context_lost_pin.v,$(HANDOFF_FAULTS)/model_lost_pin_session.log),missing from)
	@sed -f tests/cases/handoff_pin_moved.sed $(HANDOFF_DIR)/zrop.lef > $(HANDOFF_FAULTS)/pin_moved.lef
	@$(call HANDOFF_FAULT,pins_release_1_1_moved,python3 scripts/check_same_pins.py $(HANDOFF_FAULTS)/pin_moved.lef \
	  $(RELEASE_1_1_PINS),FAIL  pin bcast_out_valid differs)
