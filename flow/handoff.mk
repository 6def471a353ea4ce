# Hand-off views for chip integration, from the final layout

HANDOFF_FROM = $(FLOW_DIR)
HANDOFF_DIR = build/handoff
HANDOFF_CHECKS_DIR = build/checks
HANDOFF_CHECKS = $(HANDOFF_CHECKS_DIR)/handoff
HANDOFF_KIT = $(HANDOFF_CHECKS)/kit
HANDOFF_LAYOUT = $(HANDOFF_FROM)/final.def
HANDOFF_FLOW = $(HANDOFF_FROM)/final.gds $(HANDOFF_LAYOUT) $(HANDOFF_FROM)/final.v $(HANDOFF_FROM)/final.spef

# Constraints: the functional mode once for each speed grade and the shift mode that both share,
# each written for every corner
# A grade's files are written and read back with core_clk at the period that the grade's sign-off
# settings give CORE_PERIOD. The layout and every other view serve both grades.
HANDOFF_GRADES = 1060 1200
HANDOFF_MODES = $(addprefix func_,$(HANDOFF_GRADES)) shift
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
handoff_source = constraints/zrop_$(firstword $(subst _, ,$(1))).sdc
handoff_grade = $(word 2,$(subst _, ,$(1)))
handoff_grade_settings = $(if $(call handoff_grade,$(1)),signoff/grade_$(call handoff_grade,$(1)).toml)
grade_period = $(shell python3 -c 'import sys, tomllib; \
	print(*[mode["vars"]["CORE_PERIOD"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == "func"])' \
	signoff/grade_$(1).toml)
handoff_period = $(if $(call handoff_grade,$(1)),$(or $(call grade_period,$(call handoff_grade,$(1))),\
	$(error $(call handoff_grade_settings,$(1)) gives the functional mode no CORE_PERIOD)))
handoff_environment = $(if $(call handoff_grade,$(1)),CORE_PERIOD=$(call handoff_period,$(1)))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,zrop.gds zrop.v zrop.spef zrop.lef zrop.pins \
	$(foreach corner,$(CORNERS),zrop_$(corner).lib) $(foreach name,$(HANDOFF_SDCS),zrop_$(name).sdc))
HANDOFF_READBACKS = $(addprefix $(HANDOFF_CHECKS)/,$(foreach name,$(HANDOFF_SDCS),sdc_$(name).txt) \
	$(foreach corner,$(CORNERS),model_$(corner).txt) lef.txt gds.txt abutment.txt)
HANDOFF_READBACKS += $(HANDOFF_CHECKS)/pins_release_3_0.txt

OPENSTA = sta -no_splash -threads 4 -exit
OPENROAD = openroad -no_splash -threads 4 -exit

.PHONY: handoff handoff-views handoff-faults

# Every pin of the abstract against release 3.0's, whose pin blocks are kept in flow/
RELEASE_3_0_PINS = flow/zrop_release_3_0_pins.lef
$(HANDOFF_CHECKS)/pins_release_3_0.txt: $(HANDOFF_DIR)/zrop.lef $(RELEASE_3_0_PINS) scripts/check_same_pins.py
	@mkdir -p $(@D)
	set -o pipefail; python3 scripts/check_same_pins.py $< $(RELEASE_3_0_PINS) | tee $@.part
	@mv $@.part $@

# Final layout first, then the views and their read-back in a second pass
# The second pass names the final files as the views' layout, which the checks would otherwise
# take only if they existed when make started. A file of the folder that is no view of this
# release, such as a grade's constraints without a corner, is removed first, so that it is never
# handed off.
handoff: $(HANDOFF_FLOW)
	@for file in $(filter-out $(HANDOFF_VIEWS),$(wildcard $(HANDOFF_DIR)/*)); do \
	  echo "handoff: removing $$file, which is no view of this release"; rm -rf $$file; \
	done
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

# The kit's sequential libraries for OpenSTA, with unconditional clock gate arcs
# OpenSTA turns a clock gate's unconditional CLK to GCLK arc off once a conditional arc between the
# same pins is known to hold. Under scan_en = 1 no rising edge then passes a clock gate, and the
# gated registers go untimed. The copies drop the conditions, whose arcs only repeat the fall.
readback_cells = $(foreach lib,$(CORNER_CELLS_$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_KIT)/$(notdir $(lib)),$(lib)))
$(HANDOFF_KIT)/asap7sc7p5t_SEQ_%: $(KIT_LIBS)/asap7sc7p5t_SEQ_% scripts/unconditional_clock_gates.py
	@mkdir -p $(@D)
	python3 scripts/unconditional_clock_gates.py $< $@

# Inputs of every OpenSTA session of the constraints at one corner: $(call HANDOFF_INPUTS,corner)
HANDOFF_INPUTS = $(HANDOFF_DIR)/zrop.v $(HANDOFF_DIR)/zrop.spef $(call readback_cells,$(1)) scripts/worst_slack.tcl
handoff_liberty = "$(call readback_cells,$(1)) $(SRAM_LIB_TYPICAL)"

# Each mode's constraints at one corner, written in an OpenSTA session of that corner alone that
# reads the source, and the source's slacks from the same session: $(call HANDOFF_SDC,mode,corner)
# The reference pins are those that the session picks, so each port delay is the one that a
# session of the corner with the source constraints times.
define HANDOFF_SDC
$(HANDOFF_DIR)/zrop_$(1)_$(2).sdc: $(call handoff_source,$(1)) $(call handoff_grade_settings,$(1)) \
	  flow/handoff_sdc.tcl $(call HANDOFF_INPUTS,$(2))
	@mkdir -p $$(@D) $(HANDOFF_CHECKS)
	@echo "handoff: $(1) constraints at corner $(2) from $$< $$(call handoff_environment,$(1))"
	@$$(call handoff_environment,$(1)) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(call handoff_liberty,$(2)) \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/zrop.v HANDOFF_SPEF=$(HANDOFF_DIR)/zrop.spef HANDOFF_SOURCE=$$< \
	HANDOFF_OUTPUT=$$@ HANDOFF_SLACKS=$(HANDOFF_CHECKS)/source_$(1)_$(2).txt.part \
	$(OPENSTA) flow/handoff_sdc.tcl > $(HANDOFF_CHECKS)/write_$(1)_$(2).log 2>&1 \
	|| (tail -20 $(HANDOFF_CHECKS)/write_$(1)_$(2).log; false)
	@grep -E '^Handoff SDC: wrote' $(HANDOFF_CHECKS)/write_$(1)_$(2).log
	@mv $(HANDOFF_CHECKS)/source_$(1)_$(2).txt.part $(HANDOFF_CHECKS)/source_$(1)_$(2).txt
$(HANDOFF_CHECKS)/source_$(1)_$(2).txt: $(HANDOFF_DIR)/zrop_$(1)_$(2).sdc ;
.SECONDARY: $(HANDOFF_CHECKS)/source_$(1)_$(2).txt
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call HANDOFF_SDC,$(mode),$(corner)))))

# Written constraints in an OpenSTA session of their corner alone, with the netlist and parasitics
# handed off: $(call SDC_READBACK,corner,constraints,slacks and log without their extension)
SDC_READBACK = ( READBACK_CORNER=$(1) READBACK_LIBERTY=$(call handoff_liberty,$(1)) \
	READBACK_NETLIST=$(HANDOFF_DIR)/zrop.v READBACK_SPEF=$(HANDOFF_DIR)/zrop.spef \
	READBACK_SDC=$(2) READBACK_SLACKS=$(3).txt.part $(OPENSTA) scripts/readback_sdc.tcl > $(3).log 2>&1 \
	&& mv $(3).txt.part $(3).txt || (tail -20 $(3).log; false) )
define HANDOFF_READBACK
$(HANDOFF_CHECKS)/readback_$(1)_$(2).txt: $(HANDOFF_DIR)/zrop_$(1)_$(2).sdc scripts/readback_sdc.tcl $(call HANDOFF_INPUTS,$(2))
	@echo "handoff: $(1) constraints $$< read in OpenSTA at corner $(2)"
	@$$(call SDC_READBACK,$(2),$$<,$(HANDOFF_CHECKS)/readback_$(1)_$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call HANDOFF_READBACK,$(mode),$(corner)))))

# Compare with the source: the text, a grade's period, and in OpenSTA at the corner the worst slack
# of every path group and of the paths from each input and to each output, without a warning
# $(call HANDOFF_COMPARE,mode,corner,written constraints,source slacks,read-back slacks and log
# without their extension)
HANDOFF_COMPARE = python3 scripts/check_handoff_sdc.py --mode $(1) --corner $(2) \
	--source-sdc $(call handoff_source,$(1)) --written-sdc $(3) --source $(4) --readback $(5).txt --log $(5).log \
	$(if $(call handoff_grade,$(1)),--clock-period core_clk=$(call handoff_period,$(1)))
define HANDOFF_CHECK
$(HANDOFF_CHECKS)/sdc_$(1)_$(2).txt: $(HANDOFF_CHECKS)/source_$(1)_$(2).txt $(HANDOFF_CHECKS)/readback_$(1)_$(2).txt \
	  scripts/check_handoff_sdc.py
	set -o pipefail; $$(call HANDOFF_COMPARE,$(1),$(2),$(HANDOFF_DIR)/zrop_$(1)_$(2).sdc,$(HANDOFF_CHECKS)/source_$(1)_$(2).txt,$(HANDOFF_CHECKS)/readback_$(1)_$(2)) | tee $$@.part
	@mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call HANDOFF_CHECK,$(mode),$(corner)))))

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
HANDOFF_FAULT = echo "handoff-faults: $(1)"; \
	if ( $(2) ) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
	  echo "handoff-faults: $(1) passed the read-back, which must fail on it"; false; \
	elif grep -q -- '$(3)' $(HANDOFF_FAULTS)/$(1).log; then \
	  grep -- '$(3)' $(HANDOFF_FAULTS)/$(1).log | head -3; echo "handoff-faults: $(1) failed as expected"; \
	else \
	  tail -15 $(HANDOFF_FAULTS)/$(1).log; echo "handoff-faults: $(1) failed without the line '$(3)'"; false; \
	fi

# Each read-back on its bad input: a port name that the netlist lacks, one input 2 ps later than
# written, the SS constraints read at FF, a lost exception reason, the 1.06 GHz constraints in place
# of the 1.20 GHz ones, a lost ground pin, an outline taller than the layout, a model pin that the
# abstract lacks, and a south pin moved from where release 3.0 has it
# The constraint cases use the 1.20 GHz grade's files, which the layout is built to.
# $(call FAULT_CHECK,corner,constraints,read-back slacks and log without their extension)
FAULT_SDC = func_1200
FAULT_CHECK = $(call HANDOFF_COMPARE,$(FAULT_SDC),$(1),$(2),$(HANDOFF_CHECKS)/source_$(FAULT_SDC)_$(1).txt,$(3))
handoff-faults: handoff
	@mkdir -p $(HANDOFF_FAULTS)
	@sed -f tests/cases/handoff_sdc_lost_port.sed $(HANDOFF_DIR)/zrop_$(FAULT_SDC)_ss.sdc > $(HANDOFF_FAULTS)/lost_port.sdc
	@$(call HANDOFF_FAULT,sdc_lost_port,$(call SDC_READBACK,ss,$(HANDOFF_FAULTS)/lost_port.sdc,$(HANDOFF_FAULTS)/readback_lost_port) \
	  && $(call FAULT_CHECK,ss,$(HANDOFF_FAULTS)/lost_port.sdc,$(HANDOFF_FAULTS)/readback_lost_port),FAIL  ss: reading the constraints)
	@awk -f tests/cases/handoff_sdc_port_later.awk $(HANDOFF_DIR)/zrop_$(FAULT_SDC)_ss.sdc > $(HANDOFF_FAULTS)/port_later.sdc
	@$(call HANDOFF_FAULT,sdc_port_later,$(call SDC_READBACK,ss,$(HANDOFF_FAULTS)/port_later.sdc,$(HANDOFF_FAULTS)/readback_port_later) \
	  && $(call FAULT_CHECK,ss,$(HANDOFF_FAULTS)/port_later.sdc,$(HANDOFF_FAULTS)/readback_port_later),FAIL  ss setup from quad_valid)
	@$(call HANDOFF_FAULT,sdc_other_corner,$(call SDC_READBACK,ff,$(HANDOFF_DIR)/zrop_$(FAULT_SDC)_ss.sdc,$(HANDOFF_FAULTS)/readback_other_corner) \
	  && $(call FAULT_CHECK,ff,$(HANDOFF_DIR)/zrop_$(FAULT_SDC)_ss.sdc,$(HANDOFF_FAULTS)/readback_other_corner),FAIL  ff worst setup slack, paths from the inputs)
	@sed -f tests/cases/handoff_sdc_lost_reason.sed $(HANDOFF_DIR)/zrop_$(FAULT_SDC)_ss.sdc > $(HANDOFF_FAULTS)/lost_reason.sdc
	@$(call HANDOFF_FAULT,sdc_lost_reason,$(call FAULT_CHECK,ss,$(HANDOFF_FAULTS)/lost_reason.sdc,$(HANDOFF_CHECKS)/readback_$(FAULT_SDC)_ss),comments of the source are lost)
	@$(call HANDOFF_FAULT,sdc_other_grade,$(call FAULT_CHECK,ss,$(HANDOFF_DIR)/zrop_func_1060_ss.sdc,$(HANDOFF_CHECKS)/readback_$(FAULT_SDC)_ss),FAIL  core_clk period)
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
	@$(call HANDOFF_FAULT,pins_release_3_0_moved,python3 scripts/check_same_pins.py $(HANDOFF_FAULTS)/pin_moved.lef \
	  $(RELEASE_3_0_PINS),FAIL  pin bcast_out_valid differs)
