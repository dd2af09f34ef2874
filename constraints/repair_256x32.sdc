# ============================================================================
# repair_256x32.sdc  -  the 256x32 derivative's repair target on the loops
# ============================================================================
# The functional constraints of the 256x32 derivative (func_256x32.sdc,
# sourced unchanged) with the loop budget added as a target of the layout
# flow's repairs. The flow reads this file as FLOW_SDC_FILE
# (flow/config_256x32.mk): the repair behind the clock tree, the repair at
# global routing through the constraints that the tree's stage writes, and
# the ECO. Sign-off, the hand-off views and the project's path report read
# func_256x32.sdc alone, so this file constrains no check.

source [file join [file dirname [file normalize [info script]]] func_256x32.sdc]

# The loops between the table copies keep +100 ps of setup at SS
# (Specification, section 11), while the repairs aim at a margin of
# REPAIR_SETUP_MARGIN (+20 ps) on every path. A maximum delay of the period
# less the difference, 80 ps, on each loop, from one copy's macros to the
# other copy's address and enable pins, makes the repairs' margin the loop
# budget; it counts clock latency, uncertainty and the macros' setup as the
# clock's own check does, so that a loop at +100 ps reads +20 ps here. In
# the strip the floorplan alone left the loops above +100 ps; in this
# derivative the same-word pairs left loop B to A at +88.8 ps (run 30).
set loop_budget_ps 100
set repair_margin_ps 20
foreach {from to} {u_copy_a u_copy_b u_copy_b u_copy_a} {
    set loop_ends {}
    foreach pin {addr_in* ce_in we_in raddr_in* waddr_in* ren_in wen_in} {
        lappend loop_ends {*}[get_pins -quiet $to.*u_macro/$pin]
    }
    set_max_delay [expr {$func_period_ps - ($loop_budget_ps - $repair_margin_ps)}] \
        -from [get_cells $from.*u_macro] -to $loop_ends
}
