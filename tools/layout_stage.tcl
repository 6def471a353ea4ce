# Layout stage

# Name the checks that end the stage
check_run $::env(STAGE_CHECKS)

source $::env(STAGE_SCRIPT)
