# ============================================================================
# grt_pre_2to1.tcl  -  global routing capacity of the 2:1 derivative
# ============================================================================

# The strip's settings (grt_pre.tcl) first.
source $::env(FLOW_DIR)/grt_pre.tcl

# Over the counter-bank row the macros obstruct M2 to M4, so M6 is the only
# horizontal layer there. The training pipeline's write data, masks and
# enables go to the banks of both copies, whose pins are up to 140 um
# apart, and their buffers stand between the copies at the height of the
# bank row. In the first trial M6 ended 12 tracks over its adjusted capacity
# at the banks' edges, every edge with free tracks under it (run 27). M6
# carries no cell pins, so it keeps 10% of its tracks for vias, as M4 does,
# rather than 15%.
set_global_routing_layer_adjustment M6 0.10
