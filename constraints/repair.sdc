# ============================================================================
# repair.sdc  -  the 850 MHz strip's ECO target on the loops and change nets
# ============================================================================
# The functional constraints of the 850 MHz strip (func.sdc, sourced
# unchanged) with the loop budget added as a target of the ECO's repair and
# power recovery on the routed layout. The flow reads this file as
# ECO_SDC_FILE (flow/config.mk) in the ECO stage only; the repairs behind
# the clock tree and at global routing, sign-off, the hand-off views and the
# project's path report read func.sdc alone, so this file constrains no
# check.

source [file join [file dirname [file normalize [info script]]] func.sdc]

# The loops between the table copies keep +100 ps of setup at SS
# (Specification, section 11), while the ECO aims at a margin of
# ECO_SETUP_MARGIN on every path. A maximum delay of the period less 80 ps
# on each loop, from one copy's macros to the other copy's address and
# enable pins, makes the repairs' margin of +20 ps the loop budget; it
# counts clock latency, uncertainty and the macros' setup as the clock's
# own check does, so that a loop at +100 ps reads +20 ps here.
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

# The metal-only change of release 1.3 takes bits 112 and 113 of the
# training packet from the intake registers' outputs, through a spare buffer
# where a net keeps less than ENABLE_ECO_SLACK_FLOOR (60 ps). On the base of
# the selection change the buffer on bit 112's net, at 27.3 ps, left the
# change at +17.5 ps against the +20 ps target (run 33). A maximum delay of
# the period less 40 ps on every path from the two registers makes the ECO
# keep them at its margin plus 40 ps, as in the 900 MHz strip
# (repair_900.sdc).
set change_reserve_ps 40
set bit_registers {}
foreach cell [get_cells u_train.intake*] {
    if {[regexp {^u_train\.intake\[11[23]\]} [get_full_name $cell]]} {
        lappend bit_registers $cell
    }
}
if {[llength $bit_registers] != 2} {
    error "repair.sdc: [llength $bit_registers] registers of packet bits 112 and 113, not 2"
}
set_max_delay [expr {$func_period_ps - $change_reserve_ps}] -from $bit_registers
