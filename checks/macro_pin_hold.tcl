# ---------------------------------------------------------------------------
# macro_pin_hold.tcl  -  no hold buffer between the address mux and a macro
# ---------------------------------------------------------------------------

# The loop budget of the specification (section 11) fixes hold on the
# register-driven inputs of the address mux ahead of the mux, so that no hold
# buffer sits between the mux and the macros' address and enable pins. From
# each such pin the script walks back through buffers to the first logic
# gate or flip-flop and fails when a hold buffer (the layout tool's "hold"
# cells) is on the way. Write data and masks are not part of the loops.

set loop_pins {addr_in ce_in we_in raddr_in waddr_in ren_in wen_in}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Annotations to source on top, such as a deliberate fault
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} {
    foreach script $::env(EXTRA) {
        source $script
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {master} {
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

set block   [ord::get_db_block]
set macros  0
set pins    0
set flagged 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
        set base [regsub {\[.*} [[$iterm getMTerm] getName] ""]
        if {[lsearch -exact $loop_pins $base] < 0} {
            continue
        }
        incr pins
        set net   [$iterm getNet]
        set chain {}
        set holds {}
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                break
            }
            set cell   [$driver getInst]
            set master [[$cell getMaster] getName]
            lappend chain "[$cell getName] ($master)"
            if {![is_buffer $master]} {
                break
            }
            if {[string match hold* [$cell getName]]} {
                lappend holds [$cell getName]
            }
            set net NULL
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        }
        if {[llength $holds]} {
            incr flagged
            puts "hold buffer at [$inst getName]/[[$iterm getMTerm] getName]: [join $chain { <- }]"
        }
    }
}

puts "FIGURE macro_loop_pins $pins"
puts "FIGURE macro_loop_pins_with_hold_buffer $flagged"
if {$macros != 14 || $pins == 0} {
    puts "FAIL: expected 14 macros with address and enable pins, found $macros macros and $pins pins"
    exit 1
}
if {$flagged > 0} {
    puts "FAIL: $flagged macro address or enable pins have a hold buffer after the address mux"
    exit 1
}
puts "PASS: no hold buffer between the address mux and $pins address and enable pins of $macros macros"
