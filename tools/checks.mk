# Tool command lines of the own checks and the hand-off views

# Simulator, four states: $(call SIMULATE,top,files), plusargs may follow
SIMULATE = poppy sim --threads 4 --top $(1) $(2)

# Timing session: $(call TIMING,script,log), with the session's inputs in the environment
# The stage hook names no check to end on, because a timing miss is a figure of these checks
# and not a fault of the run. Under --no-guess a name that matches nothing still ends it.
TIMING = STAGE_SCRIPT=$(1) STAGE_CHECKS= \
	laypnr -threads 4 -no_splash --no-guess -log $(2) -exit tools/layout_stage.tcl > /dev/null \
	&& grep -E '^(Reading |Clock tree:|Port timing:|Change timing:)' $(2) \
	|| (tail -20 $(2); false)

# View session: $(call VIEWS_SESSION,script,log)
# LPN-0006 passes: the model leaves out the exceptions between core_clk and ring_clk, which no
# port path crosses.
VIEWS_SESSION = STAGE_SCRIPT=$(1) STAGE_CHECKS= \
	laypnr -threads 4 -no_splash --no-guess --allow LPN-0006 -log $(2) -exit tools/layout_stage.tcl > /dev/null \
	&& grep -E '^(Reading |Views:)' $(2) \
	|| (tail -20 $(2); false)
