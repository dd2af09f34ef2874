# ============================================================================
# grt_pre.tcl  -  setup margin of the repair after global routing
# ============================================================================

# The margin of the repairs behind the clock tree; the floorplan repair
# keeps none, so that placement sees the netlist that it always saw.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
