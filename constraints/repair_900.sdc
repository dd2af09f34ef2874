# ============================================================================
# repair_900.sdc  -  the 900 MHz strip's ECO target for its metal-only change
# ============================================================================
# The functional constraints of the 900 MHz grade (func_900.sdc, sourced
# unchanged) with a reserve of setup slack on the paths from the packet's
# thread-enable bits, which the metal-only change of release 1.3 loads. The
# flow reads this file as ECO_SDC_FILE (flow/config.mk) in the ECO stage of
# the 900 MHz strip only; sign-off, the hand-off views and the project's
# path report read func_900.sdc alone, so this file constrains no check.

source [file join [file dirname [file normalize [info script]]] func_900.sdc]

# The change takes bits 112 and 113 of the training packet from the intake
# registers' outputs, through a spare buffer where a net keeps less than
# ENABLE_ECO_SLACK_FLOOR (60 ps). On the base of the selection change the
# buffer on bit 112's net, at 29.4 ps, cost 17.6 ps and left the change at
# +11.8 ps against the +20 ps target (run 33). A maximum delay of the period
# less 40 ps on every path from the two registers makes the ECO keep them
# at its margin plus 40 ps, 60 ps or more on the clock's own check.
set change_reserve_ps 40
set bit_registers {}
foreach cell [get_cells u_train.intake*] {
    if {[regexp {^u_train\.intake\[11[23]\]} [get_full_name $cell]]} {
        lappend bit_registers $cell
    }
}
if {[llength $bit_registers] != 2} {
    error "repair_900.sdc: [llength $bit_registers] registers of packet bits 112 and 113, not 2"
}
set_max_delay [expr {$func_period_ps - $change_reserve_ps}] -from $bit_registers
