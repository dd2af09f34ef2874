# ============================================================================
# loop_nets.tcl  -  timing repair kept off the nets into the macros' loop pins
# ============================================================================

# The loop budget of the specification (section 11) fixes hold ahead of the
# address mux, so that no hold buffer sits between the mux and the macros'
# address and enable pins. The nets from each such pin back through buffers
# to the mux are marked do-not-touch for the repairs behind the clock tree
# and after global routing, which must then delay the mux's register-driven
# inputs instead. The setup repair also adds hold buffers of its own, so the
# nets are held through the whole repair, not through the hold pass alone.
# The placement repair has buffered them for setup already, with buffers
# and inverter pairs, so the walk back passes every cell with one input and
# one output until it meets the mux; stopping at the first inverter left the
# nets behind it free, and the hold repair put buffers there. Write data and
# masks are not part of the loops.

proc ::loop_passes_on {cell} {
    set master [$cell getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$cell getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc ::loop_net_list {} {
    set loop_pins {addr_in ce_in we_in raddr_in waddr_in ren_in wen_in}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set base [regsub {\[.*} [[$iterm getMTerm] getName] ""]
            if {[lsearch -exact $loop_pins $base] < 0} {
                continue
            }
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                lappend nets $net
                set driver NULL
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver $candidate
                    }
                }
                if {$driver eq "NULL"} {
                    break
                }
                set cell [$driver getInst]
                if {![::loop_passes_on $cell]} {
                    break
                }
                set net NULL
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal]} {
                        set net [$input getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# Marks the loop nets (held 1) or releases them (held 0); returns their count
proc ::loop_nets_held {held} {
    set nets [::loop_net_list]
    foreach net $nets {
        $net setDoNotTouch $held
    }
    return [llength $nets]
}

# The flow's timing repair, with the loop nets held while it runs
if {[info procs ::repair_timing_flow_helper] eq ""} {
    rename ::repair_timing_helper ::repair_timing_flow_helper
    proc ::repair_timing_helper {args} {
        puts "loop nets held for the repair: [::loop_nets_held 1]"
        ::repair_timing_flow_helper {*}$args
        ::loop_nets_held 0
    }
}
