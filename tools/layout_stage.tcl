# Layout stage

# Name the checks that end the stage
check_run $::env(STAGE_CHECKS)

# Pad no end that already meets the hold margin
# laypnr's hold repair otherwise pads ends that meet the margin narrowly, against coupling and
# variation, for up to 0.6% of the area at each call (RSZ-9495), which no limit asks for: on the
# routed layout of run hold_padding it put 784 buffers on ends that all met hold, against 32 with
# this option. The stage scripts add the list to every repair of hold.
set ::hold_repair_options {-hold_missed_only}

source $::env(STAGE_SCRIPT)
