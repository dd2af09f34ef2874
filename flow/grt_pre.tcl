# ============================================================================
# grt_pre.tcl  -  repair after global routing: margin and loop nets
# ============================================================================

# The margin of the repairs behind the clock tree; the floorplan repair
# keeps none, so that placement sees the netlist that it always saw.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)

# The repair keeps off the nets between the address mux and the macros
source $::env(FLOW_DIR)/loop_nets.tcl
