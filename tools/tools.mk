# Tool command lines

# Synthesis, and the port list for the pin order
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl
PORT_LIST = gatesyn ports --top zrop --threads 4

# Layout stage: $(call LAYOUT,script,checks at its end,log)
# Under --no-guess a name that matches nothing, a constraint gap or a failed check ends the run.
# DRT-9890 passes: the router holds no metal density rule (M5, Pad), which is left to metal fill
# and the DRC deck. STA-1556 passes: with the slow and fast corners loaded, the end checks
# (clocked, timed) look at the first, and what they look for is the same in both.
LAYOUT_THREADS ?= 4
LAYOUT = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(2)" \
	laypnr -threads $(LAYOUT_THREADS) -no_splash --no-guess --allow DRT-9890 --allow STA-1556 \
	-log $(3) -exit tools/layout_stage.tcl > /dev/null || (tail -4 $(3); false)

# Equivalence of a netlist with the RTL, scan shift held off: $(call PROVE_EQUAL,netlist,folder)
# The job runs in the real folder with its inputs one folder below, as the checker needs, and takes
# the synthesis stages as hints. The scan outputs are taken off both sides.
REFERENCE = gatesyn ref --top zrop --remove-port scan_out --threads 4
EQUIVALENCE_JOB = tools/eqcheck_place.yaml
EQUIVALENCE = eqcheck --config
EQ_EMPTY :=
EQ_SPACE := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_COMMA := ,
EQ_LIBS = $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(foreach lib,$(LIB_SLOW) $(SRAM_LIB_TYPICAL),'$(lib)')))
PROVE_EQUAL = rm -rf $(2) && mkdir -p $(2)/in \
	&& ( $(REFERENCE) $(addprefix --lib ,$(LIB_SLOW) $(SRAM_LIB_TYPICAL)) -o $(2)/in/reference.v $(RTL_FILES) \
		> $(2)/reference.log 2>&1 || (tail -5 $(2)/reference.log; false) ) \
	&& python3 scripts/drop_outputs.py $(1) $(2)/in/place.v scan_out \
	&& cp -r $(SYNTH_DIR)/stages $(2)/in/stages \
	&& sed "s|'LIBERTY_FILES'|[$(EQ_LIBS)]|" $(EQUIVALENCE_JOB) > $(2)/job.yaml \
	&& cd $$(realpath $(2)) && $(EQUIVALENCE) job.yaml

# Two netlists equal register by register, registers paired by name: $(call PROVE_PAIRED,golden,candidate,folder)
PAIRED_JOB = tools/eqcheck_paired.yaml
PROVE_PAIRED = rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/golden.v && cp $(2) $(3)/in/candidate.v \
	&& sed "s|'LIBERTY_FILES'|[$(EQ_LIBS)]|" $(PAIRED_JOB) > $(3)/job.yaml \
	&& cd $$(realpath $(3)) && $(EQUIVALENCE) job.yaml

# Bench run in the simulator, four states: $(call BENCH_SIMULATE,rtl files), plusargs after it
# BENCH_TRACE also dumps a VCD trace, and leaves {vcd} and {plusargs} for the pulse count to fill in.
BENCH_SIMULATE = poppy sim --threads 4 --top zrop_tb --timescale 1ns/1ps $(BENCH_FILES) $(MACRO_MODELS) $(1)
BENCH_TRACE = $(call BENCH_SIMULATE,$(1)) -vcd {vcd} {plusargs}

# Random two-state start of the design, for a run that asks the sign-off's simulator for one
# ({seed} is that run's seed)
BENCH_RANDOM_START = --two-state=random:{seed} --two-state-module zrop

# The checker's verdict on two designs that differ
EQUIVALENCE_DIFFERS = Verdict: NOT-EQUIVALENT (exit 1)

# The verdict line of a proof run in a folder: $(call EQUIVALENCE_VERDICT,folder)
EQUIVALENCE_VERDICT = grep -o 'Verdict: .*' $(1)/eqcheck.log | cut -c1-120

# The equivalence target under the checker's name
.PHONY: eqcheck
eqcheck: equivalence

# Leave the default goal to the including Makefile
.DEFAULT_GOAL :=
