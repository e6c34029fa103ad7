# The router's run record judges placement, the supply grid and that every endpoint is
# clocked and timed. Slack is left to sign-off.
check_run {placement power_grid clocked timed}
