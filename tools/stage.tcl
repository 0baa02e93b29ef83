# Each layout stage runs under laypnr's --no-guess, which stops at a constraint that names nothing or at
# anything else that the tool would drop or guess. Its closing checks are chosen per stage, because pulse
# width and limits mean nothing before the clock tree.
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
