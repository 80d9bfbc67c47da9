# One layout step under laypnr: the step's script, judged at its end by the checks named in STEP_CHECKS
check_run $::env(STEP_CHECKS)
source $::env(STEP_SCRIPT)
