# ============================================================================
# layout_settings.tcl  -  laypnr's own settings, for the flow's hooks
# ============================================================================

# The flow's hooks source this file through LAYOUT_TOOL_TCL (tools.mk): ahead
# of global placement, and ahead of the repairs behind the clock tree and
# after global routing. It holds what only laypnr has.

# Where SPEND_SLACK is 1 (the 900 MHz grade), timing-driven placement and
# setup repair give the slack beyond their target back for area and power
# (set_opt_config -spend_slack, RSZ-9939 in the logs).
if {[info exists ::env(SPEND_SLACK)] && $::env(SPEND_SLACK)} {
    set_opt_config -spend_slack 1
}
