# ============================================================================
# floorplan_post.tcl  -  scan flops, then the grade's placement regions
# ============================================================================

source $::env(FLOW_DIR)/scan_swap.tcl
if {$::env(STACK_REGION_DENSITY) ne ""} {
    source $::env(FLOW_DIR)/stack_regions.tcl
}
