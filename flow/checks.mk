# Own checks of the routed macro, and its hand-off views

# Routed macro: the final files where they exist, else the routed draft
# No rule here names a file of the flow as a prerequisite, so that a check never starts a flow
# stage. Each output folder keeps a note of the inputs that it was made from instead.
FINAL_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/final.def) $(FLOW_DIR)/6_route.def)
FINAL_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/6_route.v)
FINAL_SPEF ?= $(firstword $(wildcard $(FLOW_DIR)/final.spef) $(FLOW_DIR)/6_route.spef)
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt
SCAN_ORDER ?= $(FLOW_DIR)/reports/scan_order.txt
CHECK_LAYOUT ?= $(FINAL_DEF)
FUNC_SDC ?= constraints/zrop_func.sdc

# Limits
CHECK_LIMITS ?= scripts/limits.toml
SIGNOFF_LIMITS ?= signoff/zrop.limits.toml

# Output folders
CHECKS_DIR ?= build/checks
VIEWS_DIR ?= $(CHECKS_DIR)/views
CLOCK_DIR ?= $(CHECKS_DIR)/clock_tree
AGREEMENT_DIR ?= $(CHECKS_DIR)/liberty_agreement
SIMULATION_DIR ?= $(CHECKS_DIR)/simulation
FAULTS_DIR ?= $(CHECKS_DIR)/faults

# Corner libraries
# The SRAM has a typical view only.
LIB_TYPICAL ?= $(subst _SS_,_TT_,$(LIB_SLOW))
LIB_FAST ?= $(subst _SS_,_FF_,$(LIB_SLOW))
CORNER_CELLS_ss = $(LIB_SLOW)
CORNER_CELLS_tt = $(LIB_TYPICAL)
CORNER_CELLS_ff = $(LIB_FAST)
CORNERS = ss tt ff

# Timing models that the checks read
MODEL_ss ?= $(VIEWS_DIR)/zrop_ss.lib
MODEL_tt ?= $(VIEWS_DIR)/zrop_tt.lib
MODEL_ff ?= $(VIEWS_DIR)/zrop_ff.lib

OWN_CHECKS = check-abutment-pins check-scan-shift check-scan-reset check-reset-x check-cell-mix check-clock-tree \
	check-abutment-budget check-liberty-agreement
FAULT_CHECKS = fault-scan-shift fault-scan-reset fault-reset-x fault-cell-mix fault-clock-tree fault-abutment-budget \
	fault-liberty-agreement fault-abutment-pins fault-scan-report fault-cell-mix-reading fault-clock-tree-reading \
	fault-abutment-budget-reading fault-liberty-agreement-reading fault-power-groups fault-area-breakdown

.PHONY: own-checks check-faults views checks-force hold-cells drc-windows fault-drc-windows $(OWN_CHECKS) $(FAULT_CHECKS) check-reset-x-rtl check-reset-x-netlist

# Run targets one after another and count them: $(call RUN_ALL,name,targets)
RUN_ALL = passed=0; failed=0; failing=""; \
	for target in $(2); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failing="$$failing $$target"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "$(1): failed:$$failing"; fi; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Stop on an input that is missing: $(call REQUIRE,files)
REQUIRE = for file in $(1); do [ -f $$file ] || { echo "missing input $$file"; exit 1; }; done

# Every own check, each run to its end
own-checks:
	@$(call RUN_ALL,own-checks,$(OWN_CHECKS))

# Every own check on its bad input, each of which must fail
check-faults:
	@$(call RUN_ALL,check-faults,$(FAULT_CHECKS))

# Note the size and time of a folder's inputs, and touch the note only when they change
%/inputs.txt: checks-force
	@mkdir -p $(@D)
	@ls -l --time-style=full-iso $(CHECK_LAYOUT) $(FINAL_SPEF) $(FUNC_SDC) > $@.new 2>&1; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
checks-force:

# Hand-off views
# Each corner's model is written in a session of its own, so that no corner's delays reach
# another's model. The abstract comes with the slow corner.
views: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/zrop_$(corner).lib) $(VIEWS_DIR)/zrop.lef
$(VIEWS_DIR)/zrop_%.lib: $(VIEWS_DIR)/inputs.txt flow/views.tcl
	@$(call REQUIRE,$(CHECK_LAYOUT) $(FINAL_SPEF))
	@echo "views: corner $* from $(CHECK_LAYOUT) and $(FINAL_SPEF)"
	@VIEW_CORNER=$* VIEW_LIBERTY="$(CORNER_CELLS_$*) $(SRAM_LIB_TYPICAL)" VIEW_LAYOUT=$(CHECK_LAYOUT) \
	VIEW_SDC=$(FUNC_SDC) VIEW_SPEF=$(FINAL_SPEF) VIEW_DIR=$(VIEWS_DIR) \
	VIEW_LEF=$(if $(filter ss,$*),$(VIEWS_DIR)/zrop.lef) \
	$(call VIEWS_SESSION,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)
$(VIEWS_DIR)/zrop.lef: $(VIEWS_DIR)/zrop_ss.lib ;

# North and south pins of the layout and of the abstract
check-abutment-pins: $(VIEWS_DIR)/zrop.lef
	@$(call REQUIRE,$(FINAL_DEF))
	python3 scripts/check_abutment.py $(FINAL_DEF)
	python3 scripts/check_abutment.py $(VIEWS_DIR)/zrop.lef

# Cell models for netlist simulation, from the kit's Liberty
# The clock gate and SRAM models come from tb/models instead.
CELL_MODELS ?= $(SIMULATION_DIR)/cells.v
MACRO_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv
$(CELL_MODELS): $(LIB_SLOW)
	@mkdir -p $(@D)
	@echo "simulation: cell models from the slow Liberty into $@"
	@yosys -q -p "$(foreach lib,$(LIB_SLOW),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Scan shift through every chain of the routed netlist
check-scan-shift: $(CELL_MODELS)
	@$(call REQUIRE,$(FINAL_NETLIST) $(SCAN_REPORT))
	python3 scripts/check_scan_shift.py --chains $(SCAN_REPORT) --netlist $(FINAL_NETLIST) \
	  --work $(SIMULATION_DIR)/scan_shift \
	  --simulate "$(call SIMULATE,scan_shift_tb,tb/checks/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS))"

# Every flop loaded by scan, then both resets or the core reset alone, on the routed netlist, at both grades' periods
SCAN_RESET_PERIODS ?= 943 833
SCAN_RESET_CASES ?=
check-scan-reset: $(CELL_MODELS)
	@$(call REQUIRE,$(FINAL_NETLIST) $(SCAN_REPORT) $(SCAN_ORDER))
	python3 scripts/check_scan_reset.py --chains $(SCAN_REPORT) --order $(SCAN_ORDER) --netlist $(FINAL_NETLIST) \
	  --periods $(SCAN_RESET_PERIODS) $(if $(SCAN_RESET_CASES),--cases $(SCAN_RESET_CASES)) \
	  --work $(SIMULATION_DIR)/scan_reset \
	  --simulate "$(call SIMULATE,scan_reset_tb,tb/checks/scan_reset_tb.sv $(CELL_MODELS) $(MACRO_MODELS))"

# Known control outputs after both resets, on the RTL and on the routed netlist
RESET_X_ROOT ?=
RESET_X_RTL = $(addprefix $(RESET_X_ROOT),$(RTL_FILES))
RESET_X = mkdir -p $(SIMULATION_DIR); echo "check_reset_x: simulating $(1), log in $(SIMULATION_DIR)/reset_x_$(1).log"; \
	$(call SIMULATE,reset_x_tb,tb/checks/reset_x_tb.sv $(MACRO_MODELS) $(2)) > $(SIMULATION_DIR)/reset_x_$(1).log 2>&1; \
	status=$$?; grep '^reset_x:' $(SIMULATION_DIR)/reset_x_$(1).log; \
	grep -E 'reset_x: [a-z_]+ is ' $(SIMULATION_DIR)/reset_x_$(1).log | head -5; \
	[ $$status -eq 0 ] && grep -q '^reset_x: PASS' $(SIMULATION_DIR)/reset_x_$(1).log
check-reset-x: check-reset-x-rtl check-reset-x-netlist
check-reset-x-rtl:
	@$(call RESET_X,rtl,$(RESET_X_RTL))
check-reset-x-netlist: $(CELL_MODELS)
	@$(call REQUIRE,$(FINAL_NETLIST))
	@$(call RESET_X,netlist,$(CELL_MODELS) $(FINAL_NETLIST))

# Utilization and SLVT share of the routed layout
check-cell-mix:
	@$(call REQUIRE,$(FINAL_DEF))
	python3 scripts/check_cell_mix.py --def $(FINAL_DEF) --lef $(CELL_LEFS) $(SRAM_LEF) --limits $(CHECK_LIMITS)

# Hold repair cells of the routed layout by the pins that they delay: scan shift hops, SRAM inputs,
# register data and other pins
hold-cells:
	@$(call REQUIRE,$(FINAL_DEF))
	python3 scripts/hold_cells.py $(FINAL_DEF) --lef $(CELL_LEFS)

# Cell area of the routed layout by part: memory test registers and gates, hold cells, spares
area-breakdown:
	@$(call REQUIRE,$(FINAL_DEF))
	python3 scripts/area_breakdown.py $(FINAL_DEF) --lef $(CELL_LEFS)

# Die windows that sampled DRC runs checked, with their union
# DRC_RUNS lists sign-off output folders of runs with the drc check, as NAME=FOLDER.
DRC_RUNS ?= release=build/signoff/zrop
drc-windows:
	@$(call REQUIRE,$(FINAL_DEF))
	python3 scripts/drc_windows.py --def $(FINAL_DEF) --csv $(CHECKS_DIR)/drc_windows.csv $(DRC_RUNS)

# A DRC run whose report names no sample of windows
fault-drc-windows:
	@$(call REQUIRE,$(FINAL_DEF))
	@rm -rf $(FAULTS_DIR)/drc_no_sample && mkdir -p $(FAULTS_DIR)/drc_no_sample
	sed -f tests/cases/drc_windows_no_sample.sed $(lastword $(subst =, ,$(firstword $(DRC_RUNS))))/report.json \
	  > $(FAULTS_DIR)/drc_no_sample/report.json
	ln -s $(abspath $(lastword $(subst =, ,$(firstword $(DRC_RUNS))))/drc) $(FAULTS_DIR)/drc_no_sample/drc
	@$(call EXPECT_FAIL,drc_windows_no_sample,drc-windows DRC_RUNS=no_sample=$(FAULTS_DIR)/drc_no_sample,names no sample of windows)

# Clock insertion and skew at every corner
$(CLOCK_DIR)/arrivals_%.txt: $(CLOCK_DIR)/inputs.txt scripts/clock_tree.tcl scripts/timing_session.tcl
	@$(call REQUIRE,$(CHECK_LAYOUT) $(FINAL_SPEF))
	@echo "check_clock_tree: corner $* of $(CHECK_LAYOUT)"
	@SESSION_CORNER=$* SESSION_LIBERTY="$(CORNER_CELLS_$*) $(SRAM_LIB_TYPICAL)" SESSION_LAYOUT=$(CHECK_LAYOUT) \
	SESSION_SDC=$(FUNC_SDC) SESSION_SDC_DROP= SESSION_SPEF=$(FINAL_SPEF) SESSION_DIR=$(CLOCK_DIR)/$* \
	SESSION_OUTPUT=$@.part $(call TIMING,scripts/clock_tree.tcl,$(CLOCK_DIR)/clock_tree_$*.log)
	@mv $@.part $@
check-clock-tree: $(foreach corner,$(CORNERS),$(CLOCK_DIR)/arrivals_$(corner).txt)
	python3 scripts/check_clock_tree.py --limits $(CHECK_LIMITS) \
	  $(foreach corner,$(CORNERS),$(corner)=$(CLOCK_DIR)/arrivals_$(corner).txt)

# Abutment budget pair at the slow corner and seam hold at the slow and fast corners
check-abutment-budget: $(MODEL_ss) $(MODEL_ff) $(CLOCK_DIR)/arrivals_ss.txt
	python3 scripts/check_abutment_budget.py --slow $(MODEL_ss) --fast $(MODEL_ff) \
	  --slow-cells $(LIB_SLOW) --fast-cells $(LIB_FAST) --arrivals $(CLOCK_DIR)/arrivals_ss.txt \
	  --specification $(SIGNOFF_LIMITS) --limits $(CHECK_LIMITS)

# Each Liberty model against flat timing of the routed macro, in the same constraints
# Both sides leave out the derates, which the chip applies to the model itself, and the
# maximum delays of the resets and crossings, which the model does not hold.
AGREEMENT_CORNERS ?= $(CORNERS)
AGREEMENT_DROP = set_timing_derate set_max_delay
$(AGREEMENT_DIR)/flat_%.txt: $(AGREEMENT_DIR)/inputs.txt scripts/port_timing.tcl scripts/timing_session.tcl
	@$(call REQUIRE,$(CHECK_LAYOUT) $(FINAL_SPEF))
	@echo "check_liberty_agreement: flat timing at corner $* of $(CHECK_LAYOUT)"
	@SESSION_LIBERTY="$(CORNER_CELLS_$*) $(SRAM_LIB_TYPICAL)" SESSION_LAYOUT=$(CHECK_LAYOUT) \
	SESSION_SDC=$(FUNC_SDC) SESSION_SDC_DROP="$(AGREEMENT_DROP)" SESSION_SPEF=$(FINAL_SPEF) \
	SESSION_DIR=$(AGREEMENT_DIR)/flat_$* SESSION_OUTPUT=$@.part \
	$(call TIMING,scripts/port_timing.tcl,$(AGREEMENT_DIR)/flat_$*.log)
	@mv $@.part $@

# Time each model inside a netlist of the same ports
define MODEL_TIMING
$(AGREEMENT_DIR)/model_$(1).txt: $(MODEL_$(1)) $(FUNC_SDC) scripts/port_timing.tcl scripts/timing_session.tcl
	@mkdir -p $(AGREEMENT_DIR)
	@python3 scripts/check_liberty_agreement.py context $(MODEL_$(1)) $(AGREEMENT_DIR)/context_$(1).v
	@echo "check_liberty_agreement: model timing at corner $(1) from $(MODEL_$(1))"
	@SESSION_LIBERTY="$(CORNER_CELLS_$(1)) $(MODEL_$(1))" SESSION_LAYOUT=$(AGREEMENT_DIR)/context_$(1).v \
	SESSION_TOP=zrop_context SESSION_SDC=$(FUNC_SDC) SESSION_SDC_DROP="$(AGREEMENT_DROP)" SESSION_SPEF= \
	SESSION_DIR=$(AGREEMENT_DIR)/model_$(1) SESSION_OUTPUT=$$@.part \
	$$(call TIMING,scripts/port_timing.tcl,$(AGREEMENT_DIR)/model_$(1).log)
	@mv $$@.part $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call MODEL_TIMING,$(corner))))

check-liberty-agreement: $(foreach corner,$(AGREEMENT_CORNERS),$(AGREEMENT_DIR)/flat_$(corner).txt $(AGREEMENT_DIR)/model_$(corner).txt)
	python3 scripts/check_liberty_agreement.py compare --limits $(CHECK_LIMITS) \
	  $(foreach corner,$(AGREEMENT_CORNERS),$(corner)=$(AGREEMENT_DIR)/flat_$(corner).txt,$(AGREEMENT_DIR)/model_$(corner).txt)

# Run a command on a bad input: $(call EXPECT_FAIL_RUN,case,command,line that its miss prints)
# The line must be in the output, so that a crash or a missing file does not count as the miss.
EXPECT_LABEL ?= check-faults
COMMA := ,
EXPECT_FAIL_RUN = mkdir -p $(FAULTS_DIR); line=$$(echo '$(3)' | sed 's/^ *//'); \
	if $(2) > $(FAULTS_DIR)/$(1).log 2>&1; then \
	  echo "$(EXPECT_LABEL): $(1) passed the check, which must fail on it"; false; \
	elif grep -q -- "$$line" $(FAULTS_DIR)/$(1).log; then \
	  grep -- "$$line" $(FAULTS_DIR)/$(1).log | head -3; echo "$(EXPECT_LABEL): $(1) failed as expected"; \
	else \
	  tail -15 $(FAULTS_DIR)/$(1).log; echo "$(EXPECT_LABEL): $(1) failed without the expected line '$$line'"; false; \
	fi

# Run a check on its bad input: $(call EXPECT_FAIL,case,check and its inputs,line that its miss prints)
EXPECT_FAIL = echo "check-faults: $(2)"; $(call EXPECT_FAIL_RUN,$(1),$(MAKE) --no-print-directory $(2),$(3))

# A netlist with one scan connection cut
fault-scan-shift: $(CELL_MODELS)
	@$(call REQUIRE,$(FINAL_NETLIST))
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/scan_shift_cut.sed $(FINAL_NETLIST) > $(FAULTS_DIR)/scan_shift_cut.v
	@$(call EXPECT_FAIL,scan_shift_cut,check-scan-shift FINAL_NETLIST=$(FAULTS_DIR)/scan_shift_cut.v \
	  SIMULATION_DIR=$(FAULTS_DIR)/simulation CELL_MODELS=$(CELL_MODELS),FAIL  chain)

# A netlist whose memory test request on the ring side takes no ring reset
# Only the case that leaves the request pending, with both resets from the end of shift, sees this, so the check
# runs that case alone at both periods.
fault-scan-reset: $(CELL_MODELS)
	@$(call REQUIRE,$(FINAL_NETLIST))
	@mkdir -p $(FAULTS_DIR)
	python3 tests/cases/scan_reset_request_kept.py --netlist $(FINAL_NETLIST) --out $(FAULTS_DIR)/scan_reset_request_kept.v
	@$(call EXPECT_FAIL,scan_reset_request_kept,check-scan-reset FINAL_NETLIST=$(FAULTS_DIR)/scan_reset_request_kept.v \
	  SIMULATION_DIR=$(FAULTS_DIR)/simulation CELL_MODELS=$(CELL_MODELS) SCAN_RESET_CASES=request,FAIL bank clocks pulsed after both resets)

# RTL whose output buffer lost the reset of its fill state
fault-reset-x:
	rm -rf $(FAULTS_DIR)/reset_x_lost_reset && mkdir -p $(FAULTS_DIR)/reset_x_lost_reset
	cp -r rtl $(FAULTS_DIR)/reset_x_lost_reset/
	patch -s -d $(FAULTS_DIR)/reset_x_lost_reset -p1 < tests/cases/reset_x_lost_reset.patch
	@$(call EXPECT_FAIL,reset_x_lost_reset,check-reset-x-rtl \
	  RESET_X_ROOT=$(FAULTS_DIR)/reset_x_lost_reset/ SIMULATION_DIR=$(FAULTS_DIR)/simulation,res_valid is x)

# A layout whose memory test registers lost their names
fault-area-breakdown:
	@$(call REQUIRE,$(FINAL_DEF))
	@mkdir -p $(FAULTS_DIR)
	sed 's/u_bist_/u_unnamed_/g' $(FINAL_DEF) > $(FAULTS_DIR)/area_breakdown_unnamed.def
	@$(call EXPECT_FAIL,area_breakdown_unnamed,area-breakdown FINAL_DEF=$(FAULTS_DIR)/area_breakdown_unnamed.def,no memory test register found)

# A layout whose standard cells are all SLVT
fault-cell-mix:
	@$(call REQUIRE,$(FINAL_DEF))
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/cell_mix_all_slvt.sed $(FINAL_DEF) > $(FAULTS_DIR)/cell_mix_all_slvt.def
	@$(call EXPECT_FAIL,cell_mix_all_slvt,check-cell-mix FINAL_DEF=$(FAULTS_DIR)/cell_mix_all_slvt.def,FAIL  slvt)

# A layout whose clock path to one flop is made of delay cells
fault-clock-tree:
	@$(call REQUIRE,$(CHECK_LAYOUT) $(FINAL_SPEF))
	@mkdir -p $(FAULTS_DIR)/clock_tree_slow_path
	@echo "check-faults: clock path of one flop slowed in a copy of $(CHECK_LAYOUT)"
	@SESSION_LIBERTY="$(LIB_SLOW) $(SRAM_LIB_TYPICAL)" SESSION_LAYOUT=$(CHECK_LAYOUT) \
	SESSION_SDC=$(FUNC_SDC) SESSION_SDC_DROP= SESSION_SPEF=$(FINAL_SPEF) \
	SESSION_DIR=$(FAULTS_DIR)/clock_tree_slow_path SESSION_OUTPUT=$(FAULTS_DIR)/clock_tree_slow_path.odb \
	$(call TIMING,tests/cases/clock_tree_slow_path.tcl,$(FAULTS_DIR)/clock_tree_slow_path.log)
	@$(call EXPECT_FAIL,clock_tree_slow_path,check-clock-tree CHECK_LAYOUT=$(FAULTS_DIR)/clock_tree_slow_path.odb \
	  CLOCK_DIR=$(FAULTS_DIR)/clock_tree_slow_path,insertion [0-9.]* ps over)

# A slow model whose north inputs load the neighbour's south outputs heavily
fault-abutment-budget: $(MODEL_ss)
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/abutment_budget_north_load.sed $(MODEL_ss) > $(FAULTS_DIR)/abutment_budget_north_load.lib
	@$(call EXPECT_FAIL,abutment_budget_north_load,check-abutment-budget \
	  MODEL_ss=$(FAULTS_DIR)/abutment_budget_north_load.lib,FAIL  slow bcast register to south output)

# A slow model with a wrong pin load
fault-liberty-agreement: $(MODEL_ss)
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/liberty_agreement_pin_load.sed $(MODEL_ss) > $(FAULTS_DIR)/liberty_agreement_pin_load.lib
	@$(call EXPECT_FAIL,liberty_agreement_pin_load,check-liberty-agreement AGREEMENT_CORNERS=ss \
	  MODEL_ss=$(FAULTS_DIR)/liberty_agreement_pin_load.lib AGREEMENT_DIR=$(FAULTS_DIR)/liberty_agreement_pin_load,FAIL  ss)

# An abstract whose south pin bcast_out_valid has a rectangle on no layer
# The placed layout's case, a pin without a shape, is in check-cases.
fault-abutment-pins: $(VIEWS_DIR)/zrop.lef
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/abutment_lef_pin_no_layer.sed $(VIEWS_DIR)/zrop.lef > $(FAULTS_DIR)/abutment_lef_pin_no_layer.lef
	@echo "check-faults: check_abutment.py on $(FAULTS_DIR)/abutment_lef_pin_no_layer.lef"
	@$(call EXPECT_FAIL_RUN,abutment_lef_pin_no_layer,python3 scripts/check_abutment.py \
	  $(FAULTS_DIR)/abutment_lef_pin_no_layer.lef,pin bcast_out_valid in .* has a shape that it cannot read)

# A scan report that leaves out the chain of ring_clk
fault-scan-report: $(CELL_MODELS)
	@$(call REQUIRE,$(SCAN_REPORT))
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/scan_shift_chain_unlisted.sed $(SCAN_REPORT) > $(FAULTS_DIR)/scan_shift_chain_unlisted.txt
	@$(call EXPECT_FAIL,scan_shift_chain_unlisted,check-scan-shift SCAN_REPORT=$(FAULTS_DIR)/scan_shift_chain_unlisted.txt \
	  SIMULATION_DIR=$(FAULTS_DIR)/simulation CELL_MODELS=$(CELL_MODELS),FAIL  chain 7: shifted by the simulation)

# A final layout short of its SRAMs, one with a row that runs north, and an SRAM abstract without a size
fault-cell-mix-reading:
	@$(call REQUIRE,$(FINAL_DEF))
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/cell_mix_srams_cut.sed $(FINAL_DEF) > $(FAULTS_DIR)/cell_mix_srams_cut.def
	sed -f tests/cases/cell_mix_row_vertical.sed $(FINAL_DEF) > $(FAULTS_DIR)/cell_mix_row_vertical.def
	sed -f tests/cases/cell_mix_sram_no_size.sed $(SRAM_LEF) > $(FAULTS_DIR)/cell_mix_sram_no_size.lef
	@$(call EXPECT_FAIL,cell_mix_srams_cut,check-cell-mix FINAL_DEF=$(FAULTS_DIR)/cell_mix_srams_cut.def,declares [0-9]* components and [0-9]* are read)
	@$(call EXPECT_FAIL,cell_mix_row_vertical,check-cell-mix FINAL_DEF=$(FAULTS_DIR)/cell_mix_row_vertical.def,row not read)
	@$(call EXPECT_FAIL,cell_mix_sram_no_size,check-cell-mix SRAM_LEF=$(FAULTS_DIR)/cell_mix_sram_no_size.lef,fakeregfile_128x64 in .* has no SIZE)

# Parasitics that leave out a net with loads, and slow-corner arrivals with a flop that no clock reaches
CLOCK_FAULT_DIR = $(FAULTS_DIR)/clock_tree_parasitics_cut
fault-clock-tree-reading: $(foreach corner,$(CORNERS),$(CLOCK_DIR)/arrivals_$(corner).txt)
	@$(call REQUIRE,$(FINAL_SPEF))
	@mkdir -p $(CLOCK_FAULT_DIR)
	sed -f tests/cases/clock_tree_parasitics_cut.sed $(FINAL_SPEF) > $(CLOCK_FAULT_DIR)/final.spef
	sed -f tests/cases/clock_tree_unclocked.sed $(CLOCK_DIR)/arrivals_ss.txt > $(FAULTS_DIR)/clock_tree_unclocked.txt
	@$(call EXPECT_FAIL,clock_tree_parasitics_cut,$(CLOCK_FAULT_DIR)/arrivals_ss.txt CLOCK_DIR=$(CLOCK_FAULT_DIR) \
	  FINAL_SPEF=$(CLOCK_FAULT_DIR)/final.spef,loaded nets without parasitics)
	@echo "check-faults: check_clock_tree.py on $(FAULTS_DIR)/clock_tree_unclocked.txt"
	@$(call EXPECT_FAIL_RUN,clock_tree_unclocked,python3 scripts/check_clock_tree.py --limits $(CHECK_LIMITS) \
	  ss=$(FAULTS_DIR)/clock_tree_unclocked.txt tt=$(CLOCK_DIR)/arrivals_tt.txt ff=$(CLOCK_DIR)/arrivals_ff.txt,clock pins that no clock reaches)

# Slow and fast models that the budget check cannot read in full
BUDGET_FAULTS = abutment_budget_cut_short abutment_budget_no_capacitance abutment_budget_no_index abutment_budget_lone_pin
fault-abutment-budget-reading: $(MODEL_ss) $(MODEL_ff)
	@mkdir -p $(FAULTS_DIR)
	for case in $(BUDGET_FAULTS); do sed -f tests/cases/$$case.sed $(MODEL_ss) > $(FAULTS_DIR)/$$case.lib || exit 1; done
	sed -f tests/cases/abutment_budget_no_early.sed $(MODEL_ff) > $(FAULTS_DIR)/abutment_budget_no_early.lib
	@$(call EXPECT_FAIL,abutment_budget_cut_short,check-abutment-budget \
	  MODEL_ss=$(FAULTS_DIR)/abutment_budget_cut_short.lib,the file ends inside cell zrop)
	@$(call EXPECT_FAIL,abutment_budget_no_capacitance,check-abutment-budget \
	  MODEL_ss=$(FAULTS_DIR)/abutment_budget_no_capacitance.lib,pin bcast_in_valid of zrop has no capacitance)
	@$(call EXPECT_FAIL,abutment_budget_no_index,check-abutment-budget \
	  MODEL_ss=$(FAULTS_DIR)/abutment_budget_no_index.lib,has no index for)
	@$(call EXPECT_FAIL,abutment_budget_lone_pin,check-abutment-budget \
	  MODEL_ss=$(FAULTS_DIR)/abutment_budget_lone_pin.lib,FAIL  bcast_in_valid has no south partner)
	@$(call EXPECT_FAIL,abutment_budget_no_early,check-abutment-budget \
	  MODEL_ff=$(FAULTS_DIR)/abutment_budget_no_early.lib,has no early arc from)

# A slow model with a bus type of no bits, and a flat slack file with a line cut short
fault-liberty-agreement-reading: $(MODEL_ss) $(AGREEMENT_DIR)/flat_ss.txt $(AGREEMENT_DIR)/model_ss.txt
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/liberty_agreement_bus_type.sed $(MODEL_ss) > $(FAULTS_DIR)/liberty_agreement_bus_type.lib
	sed -f tests/cases/liberty_agreement_slack_line.sed $(AGREEMENT_DIR)/flat_ss.txt > $(FAULTS_DIR)/liberty_agreement_slack_line.txt
	@$(call EXPECT_FAIL,liberty_agreement_bus_type,$(FAULTS_DIR)/liberty_agreement_bus_type/model_ss.txt \
	  MODEL_ss=$(FAULTS_DIR)/liberty_agreement_bus_type.lib AGREEMENT_DIR=$(FAULTS_DIR)/liberty_agreement_bus_type,bus bcast_in_op in .* whose bits the model does not give)
	@echo "check-faults: check_liberty_agreement.py on $(FAULTS_DIR)/liberty_agreement_slack_line.txt"
	@$(call EXPECT_FAIL_RUN,liberty_agreement_slack_line,python3 scripts/check_liberty_agreement.py compare \
	  --limits $(CHECK_LIMITS) ss=$(FAULTS_DIR)/liberty_agreement_slack_line.txt$(COMMA)$(AGREEMENT_DIR)/model_ss.txt,line not read)

# Power by group on a bank line cut short
fault-power-groups:
	@$(call REQUIRE,$(SIGNOFF_OUT)/power/instances.tsv)
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/power_groups_cut.sed $(SIGNOFF_OUT)/power/instances.tsv > $(FAULTS_DIR)/power_groups_cut.tsv
	@$(call EXPECT_FAIL_RUN,power_groups_cut,python3 scripts/power_groups.py $(FAULTS_DIR)/power_groups_cut.tsv,line not read)

# Port path slacks of the routed stages against sign-off's, at 833 ps
# The layout tool times the final layout with the stages' corners and constraints, and the closest
# endpoints are compared with the sign-off run of the 1.20 GHz grade named by PORT_SIGNOFF.
PORT_SIGNOFF ?= build/signoff-1200
PORT_DIR = $(CHECKS_DIR)/port_correlation
port-correlation: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef
	@$(call REQUIRE,$(PORT_SIGNOFF)/timing/func/SS/sta.tsv $(PORT_SIGNOFF)/timing/func/FF/sta.tsv)
	@mkdir -p $(PORT_DIR)
	@CORE_PERIOD=833 PORT_LAYOUT=$(FLOW_DIR)/final.odb PORT_SPEF=$(FLOW_DIR)/final.spef PORT_OUTPUT=$(PORT_DIR)/layout.txt \
	  $(call TIMING,scripts/port_slacks.tcl,$(PORT_DIR)/port_slacks.log)
	python3 scripts/port_correlation.py --layout $(PORT_DIR)/layout.txt --slow $(PORT_SIGNOFF)/timing/func/SS/sta.tsv \
	  --fast $(PORT_SIGNOFF)/timing/func/FF/sta.tsv --table $(PORT_DIR)/table.txt
