# Layout flow of zrop

# Kit files, slow and fast corners
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIBS = $(PLATFORM_DIR)/lib/NLDM
KIT_VTS = LVT RVT SLVT
kit_libs = $(foreach vt,$(KIT_VTS), \
	$(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_SLOW = $(call kit_libs,SS)
LIB_FAST = $(call kit_libs,FF)
LIB_TYPICAL = $(call kit_libs,TT)
SRAM_LIB_TYPICAL = $(KIT_LIBS)/fakeregfile_128x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export PLATFORM_DIR LIB_SLOW LIB_FAST LIB_TYPICAL SRAM_LIB_TYPICAL TECH_LEF CELL_LEFS SRAM_LEF

# Design
# The RTL list is design.json's where it exists
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/zrop_pkg.sv $(filter-out rtl/zrop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
SYNTH_NETLIST = $(SYNTH_DIR)/zrop.v
SYNTH_SDC = constraints/zrop_func.sdc
SIGNOFF_SDC_DIR = /opt/signoff
export RTL_FILES SYNTH_DIR FLOW_DIR SYNTH_NETLIST SYNTH_SDC SIGNOFF_SDC_DIR

# Speed grade
# The layout is built to the 1.20 GHz grade (core_clk 833 ps) and signed off at both grades. The
# functional constraints take the period from CORE_PERIOD. The period is kept in a file that is
# written again only when it changes, so that a change of grade rebuilds synthesis and layout.
CORE_PERIOD ?= 833
export CORE_PERIOD
GRADE_FILE = build/core_period.txt
$(shell mkdir -p $(dir $(GRADE_FILE)) && { [ "$$(cat $(GRADE_FILE) 2>/dev/null)" = "$(CORE_PERIOD)" ] || echo $(CORE_PERIOD) > $(GRADE_FILE); })

.DELETE_ON_ERROR:

LAYOUT_COMMON = flow/settings.tcl flow/libraries.tcl constraints/zrop_func.sdc $(GRADE_FILE) $(SRAM_LIB_FAST)

# The fast corner reads the SRAM's typical view again, under a library name of its own
SRAM_LIB_FAST = $(FLOW_DIR)/kit/fakeregfile_128x64_fast.lib
export SRAM_LIB_FAST
$(SRAM_LIB_FAST): $(SRAM_LIB_TYPICAL)
	mkdir -p $(@D)
	sed '1s/^library(fakeregfile_128x64)/library(fakeregfile_128x64_fast)/' $< > $@

.PHONY: synth pins floorplan pdn scan place cts route eco final gds route-image signoff power-groups equivalence equivalence-final congestion image \
	check-floorplan check-cases check-scan-chains

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SYNTH_SDC) $(GRADE_FILE)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# Pin order, written again only on request
pins:
	mkdir -p $(SYNTH_DIR)
	$(PORT_LIST) -o $(SYNTH_DIR)/ports.json $(RTL_FILES)
	python3 scripts/pin_order.py $(SYNTH_DIR)/ports.json flow/zrop.pins

# Floorplan: die, rows, tracks, SRAMs, taps and pins
floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/zrop.pins $(LAYOUT_COMMON)
	mkdir -p $(FLOW_DIR)
	$(call LAYOUT,flow/floorplan.tcl,clocked timed,$(FLOW_DIR)/1_floorplan.log)

# Power grid
pdn: $(FLOW_DIR)/2_pdn.odb
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call LAYOUT,flow/pdn.tcl,power_grid,$(FLOW_DIR)/2_pdn.log)

# Scan flops, swapped before placement and stitched after it
scan: $(FLOW_DIR)/3_scan.odb
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_pdn.odb flow/scan_insert.tcl $(LAYOUT_COMMON)
	$(call LAYOUT,flow/scan_insert.tcl,power_grid,$(FLOW_DIR)/3_scan.log)

# Placement: global placement, scan stitch, repair and legal placement
place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_scan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_rules.tcl \
	$(LAYOUT_COMMON)
	mkdir -p $(FLOW_DIR)/reports
	$(call LAYOUT,flow/place.tcl,placement power_grid clocked timed,$(FLOW_DIR)/4_place.log)

# The placed DEF, for early sign-off, and the placed netlist come with the database
$(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb ;

# Equivalence of the placed netlist with the RTL
EQ_DIR = build/equivalence
equivalence: EQ_NETLIST = $(FLOW_DIR)/4_place.v
equivalence: $(FLOW_DIR)/4_place.odb

# Equivalence of the final routed netlist with the RTL
equivalence-final: EQ_NETLIST = $(FLOW_DIR)/final.v
equivalence-final: EQ_DIR = build/equivalence-final
equivalence-final: $(FLOW_DIR)/final.odb

equivalence equivalence-final:
	$(call PROVE_EQUAL,$(EQ_NETLIST),$(EQ_DIR))

# Global route of the placed design, for congestion over the SRAM pair
congestion: $(FLOW_DIR)/reports/sram_crossing.rpt
$(FLOW_DIR)/reports/sram_crossing.rpt: $(FLOW_DIR)/4_place.odb flow/congestion.tcl $(LAYOUT_COMMON)
	$(call LAYOUT,flow/congestion.tcl,clocked timed,$(FLOW_DIR)/4_congestion.log)

# Picture of the placed layout
image: $(FLOW_DIR)/zrop_place.png
$(FLOW_DIR)/zrop_place.png: $(FLOW_DIR)/4_place.odb flow/image.tcl
	IMAGE_DEF=$(FLOW_DIR)/4_place.def IMAGE_PNG=$@ IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1

# Floorplan, scan and abutment checks of the placed design
CHECK_FLOORPLAN_ON = python3 scripts/check_floorplan.py --def $(1) \
	--floorplan $(FLOW_DIR)/1_floorplan.def --spares $(FLOW_DIR)/reports/spares_placed.txt \
	--lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --settings flow/settings.tcl
CHECK_FLOORPLAN = $(call CHECK_FLOORPLAN_ON,$(FLOW_DIR)/4_place.def)
check-floorplan: $(FLOW_DIR)/4_place.odb
	$(CHECK_FLOORPLAN)
	python3 scripts/check_abutment.py $(FLOW_DIR)/4_place.def

# Each check must fail on its bad case and print the line that names the miss
# A case is a settings file read after the flow's, a small DEF, or a copy of the placed DEF with one
# fault. The scan chain cases are copies of the clock tree stage's order report with one fault, and
# the placed DEF, whose chains the location stitch made. EXPECT_FAIL_RUN comes from flow/checks.mk.
CASES_DIR = $(FLOW_DIR)/cases
check-cases: EXPECT_LABEL = check-cases
check-cases: FAULTS_DIR = $(CASES_DIR)
check-cases: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/5_cts.def
	mkdir -p $(CASES_DIR)
	for case in floorplan_unplaced_cell floorplan_pin_cut floorplan_no_supply_wiring floorplan_spare_placed floorplan_spare_master \
	    floorplan_spare_moved abutment_pin_no_shape; do \
	  sed -f tests/cases/$$case.sed $(FLOW_DIR)/4_place.def > $(CASES_DIR)/$$case.def || exit 1; \
	done
	for case in scan_chains_far_end scan_chains_cut_line; do \
	  sed -f tests/cases/$$case.sed $(SCAN_ORDER) > $(CASES_DIR)/$$case.txt || exit 1; \
	done
	@$(call EXPECT_FAIL_RUN,floorplan_m8_signals,$(CHECK_FLOORPLAN) tests/cases/floorplan_m8_signals.tcl,FAIL  routing layers)
	@$(call EXPECT_FAIL_RUN,floorplan_sram_rows_expression,$(CHECK_FLOORPLAN) tests/cases/floorplan_sram_rows_expression.tcl,\
	  setting sram_rows is .* which the check cannot read)
	@$(call EXPECT_FAIL_RUN,floorplan_unplaced_cell,$(call CHECK_FLOORPLAN_ON,$(CASES_DIR)/floorplan_unplaced_cell.def),\
	  FAIL  placement: .* 1 without a placement)
	@$(call EXPECT_FAIL_RUN,floorplan_pin_cut,$(call CHECK_FLOORPLAN_ON,$(CASES_DIR)/floorplan_pin_cut.def),\
	  declares [0-9]* entries of PINS and [0-9]* are read)
	@$(call EXPECT_FAIL_RUN,floorplan_no_supply_wiring,$(call CHECK_FLOORPLAN_ON,$(CASES_DIR)/floorplan_no_supply_wiring.def),\
	  has no supply wiring that the check can read)
	@$(call EXPECT_FAIL_RUN,floorplan_spare_placed,$(call CHECK_FLOORPLAN_ON,$(CASES_DIR)/floorplan_spare_placed.def),\
	  FAIL  spare grid: .*spare_3_7_nand1 is PLACED, not FIXED)
	@$(call EXPECT_FAIL_RUN,floorplan_spare_master,$(call CHECK_FLOORPLAN_ON,$(CASES_DIR)/floorplan_spare_master.def),\
	  FAIL  spare grid: .*spare_0_13_xor1 is XNOR2x1_ASAP7_75t_L, not XOR2x1_ASAP7_75t_L)
	@$(call EXPECT_FAIL_RUN,floorplan_spare_moved,$(call CHECK_FLOORPLAN_ON,$(CASES_DIR)/floorplan_spare_moved.def),\
	  FAIL  spare grid: .*spare_5_13_or2 is OR2x2_ASAP7_75t_L at .* placed as OR2x2_ASAP7_75t_L at)
	@$(call EXPECT_FAIL_RUN,abutment_moved_pin,python3 scripts/check_abutment.py tests/cases/abutment_moved_pin.def,\
	  differ in offset or width)
	@$(call EXPECT_FAIL_RUN,abutment_pin_no_shape,python3 scripts/check_abutment.py $(CASES_DIR)/abutment_pin_no_shape.def,\
	  pin bcast_in_valid in .* has no shape that it can read)
	@$(call EXPECT_FAIL_RUN,endpoint_slacks_unparsed,python3 scripts/endpoint_classes.py tests/cases/endpoint_slacks_unparsed.txt,\
	  endpoint_slacks_unparsed.txt:3 is not .slack endpoint startpoint.)
	@$(call EXPECT_FAIL_RUN,port_slacks_unparsed,python3 scripts/port_correlation.py --layout tests/cases/port_slacks_unparsed.txt \
	  --slow tests/cases/port_slacks_unparsed.txt --fast tests/cases/port_slacks_unparsed.txt,\
	  port_slacks_unparsed.txt:3 is not .check kind slack endpoint startpoint.)
	@$(call EXPECT_FAIL_RUN,scan_chains_far_end,$(call CHECK_SCAN_CHAINS_ON,$(FLOW_DIR)/5_cts.def,$(CASES_DIR)/scan_chains_far_end.txt),\
	  FAIL  ends: .*chain 0 first flop)
	@$(call EXPECT_FAIL_RUN,scan_chains_cut_line,$(call CHECK_SCAN_CHAINS_ON,$(FLOW_DIR)/5_cts.def,$(CASES_DIR)/scan_chains_cut_line.txt),\
	  scan_chains_cut_line.txt:5: line not read)
	@$(call EXPECT_FAIL_RUN,scan_chains_location_stitch,$(call CHECK_SCAN_CHAINS_ON,$(FLOW_DIR)/4_place.def,$(SCAN_ORDER)),\
	  FAIL  leaves: .* [1-9][0-9]* over more than one chain)

# Clock tree: trunk to taps at the SRAM pair, trees below them, scan chains along the tree, setup
# and hold repair
cts: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl flow/scan_restitch.tcl flow/scan_rules.tcl $(LAYOUT_COMMON)
	$(call LAYOUT,flow/cts.tcl,placement power_grid clocked timed,$(FLOW_DIR)/5_cts.log)

# The clock tree stage's DEF comes with its database
$(FLOW_DIR)/5_cts.def: $(FLOW_DIR)/5_cts.odb ;

# Scan chains along the clock tree: leaves, balance, ends and cover in the clock tree stage's DEF
SCAN_ORDER = $(FLOW_DIR)/reports/scan_order.txt
CHECK_SCAN_CHAINS_ON = python3 scripts/check_scan_chains.py --def $(1) --order $(2) \
	--lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --settings flow/settings.tcl --limits scripts/limits.toml
check-scan-chains: $(FLOW_DIR)/5_cts.def
	$(call CHECK_SCAN_CHAINS_ON,$(FLOW_DIR)/5_cts.def,$(SCAN_ORDER))

# Routing: global route, repair and detailed route on M2 to M7
route: $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl flow/extract.tcl $(LAYOUT_COMMON)
	$(call LAYOUT,flow/route.tcl,placement power_grid routed route_violations clocked timed,$(FLOW_DIR)/6_route.log)

$(FLOW_DIR)/6_route.def $(FLOW_DIR)/6_route.v: $(FLOW_DIR)/6_route.odb ;

# Parasitics of a written layout, extracted from its DEF in OpenROAD as sign-off extracts them
# The router's own extraction gave some nets several percent less capacitance, up to 10 ps of
# slack on the port paths at SS, so every SPEF that a later stage or a view reads is made this way.
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.def flow/extract_def.tcl flow/settings.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@.part openroad -threads $(LAYOUT_THREADS) -no_splash -exit flow/extract_def.tcl \
		> $(FLOW_DIR)/$*_extract.log 2>&1 || (tail -4 $(FLOW_DIR)/$*_extract.log; false)
	mv $@.part $@

# Timing ECO on the routed layout, timed with the route stage's extraction
eco: $(FLOW_DIR)/7_eco.odb
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route.spef flow/eco.tcl flow/extract.tcl $(LAYOUT_COMMON)
	$(call LAYOUT,flow/eco.tcl,placement power_grid routed route_violations clocked timed,$(FLOW_DIR)/7_eco.log)

# Final layout: fill, the DEF, the netlist and parasitics
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/7_eco.odb flow/final.tcl flow/extract.tcl $(LAYOUT_COMMON)
	$(call LAYOUT,flow/final.tcl,placement power_grid routed route_violations clocked timed,$(FLOW_DIR)/final.log)
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

# GDS: the cells' layouts merged into the routed DEF
# The register file has no layout and stays a black box.
PYTHON_EXE ?= python3
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
		--gds $(CELL_GDS) --allow-empty 'fakeregfile_.*' $@ > $(FLOW_DIR)/gds.log 2>&1 || (tail -5 $(FLOW_DIR)/gds.log; false)

# Picture of the routed layout, 800 px wide in 64 colours, with the bank clock gates ringed and each
# spare group (at its flop) boxed
route-image: $(FLOW_DIR)/zrop_route.png
$(FLOW_DIR)/zrop_route.png: $(FLOW_DIR)/final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(FLOW_DIR)/zrop_route_plain.png \
	IMAGE_MARKS="$(FLOW_DIR)/bank_gate_marks.txt $(FLOW_DIR)/spare_marks.txt" \
	IMAGE_MARK='u_core.gen_bank*.u_bank.u_*_gate.u_icg spare_*_flop1' IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/route_image.log 2>&1
	test $$(wc -l < $(FLOW_DIR)/bank_gate_marks.txt) -eq 16
	test $$(wc -l < $(FLOW_DIR)/spare_marks.txt) -eq $$(grep -c '_flop1 ' $(FLOW_DIR)/reports/spares_placed.txt)
	convert $(FLOW_DIR)/zrop_route_plain.png -fill none -stroke white -strokewidth 2 \
	  -draw "$$(awk '{printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 6, $$2}' $(FLOW_DIR)/bank_gate_marks.txt)" \
	  -stroke yellow -strokewidth 1 \
	  -draw "$$(awk '{printf "rectangle %d,%d %d,%d ", $$1 - 4, $$2 - 4, $$1 + 4, $$2 + 4}' $(FLOW_DIR)/spare_marks.txt)" \
	  -colors 64 PNG8:$@

# Sign-off: every stage to the GDS, the whole sign-off run of each speed grade, one after the
# other, then the project's own checks, the equivalence proof of the final netlist and the
# write-back fault copies
SIGNOFF_OUT ?= build/signoff-full
SIGNOFF_OUT_1200 ?= build/signoff-1200
signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.spef
	status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) || status=1; \
	$(SIGNOFF) -D grade=1200 --out $(SIGNOFF_OUT_1200) || status=1; \
	$(MAKE) own-checks fault-scan-reset equivalence-final power-groups writeback-faults area-breakdown hold-cells || status=1; \
	exit $$status

# Power of each grade's workload run by group
power-groups:
	python3 scripts/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv | tee $(SIGNOFF_OUT)/power_groups.txt
	python3 scripts/power_groups.py $(SIGNOFF_OUT_1200)/power/instances.tsv | tee $(SIGNOFF_OUT_1200)/power_groups.txt

# Leave the default goal to the including Makefile
.DEFAULT_GOAL :=
