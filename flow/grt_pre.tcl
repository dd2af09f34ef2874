# ============================================================================
# grt_pre.tcl  -  global routing capacity, repair margin and loop nets
# ============================================================================

# The layout tool's own settings, where the Makefile names them
if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
    source $::env(LAYOUT_TOOL_TCL)
}

# The margin of the repairs behind the clock tree; the floorplan repair
# keeps none, so that placement sees the netlist that it always saw.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
if {$::env(REPAIR_DONT_USE) ne ""} {
    set_dont_use $::env(REPAIR_DONT_USE)
}

# The repair keeps off the nets between the address mux and the macros
source $::env(FLOW_DIR)/loop_nets.tcl

# Layer adjustments
# Overflow is only ever on the horizontal layers, at the columns of M2 to M5
# supply vias in the middle of the logic band, while the vertical layers
# stay under 30% used. M4 and M6 carry no cell pins, so they keep 15% of
# their tracks back for vias rather than the platform's 25%; M2, which
# reaches the pins, keeps 25%. With the pins of release 1.0 held, one M4 edge
# stayed a track over, with free tracks under it, so M4 keeps 10% (run 13).
foreach {layer adjustment} {
    M2  0.25
    M3  0.25
    M4  0.10
    M5  0.25
    M6  0.15
    M7  0.25
} {
    set_global_routing_layer_adjustment $layer $adjustment
}
