# ============================================================================
# cts_post.tcl  -  constraints again on the built tree, then repair
# ============================================================================

# The layout tool's own settings, where the Makefile names them
if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
    source $::env(LAYOUT_TOOL_TCL)
}

source $::env(FLOW_DIR)/scan_order.tcl
source $::env(FLOW_DIR)/loop_nets.tcl

# Port delays count from the mean arrival at the registers, which exists only
# now: the constraints are read again before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
if {$::env(REPAIR_DONT_USE) ne ""} {
    set_dont_use $::env(REPAIR_DONT_USE)
}
repair_timing_helper
detailed_placement
check_placement -verbose
