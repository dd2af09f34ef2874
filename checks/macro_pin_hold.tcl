# ---------------------------------------------------------------------------
# macro_pin_hold.tcl  -  no hold buffer between the address mux and a macro
# ---------------------------------------------------------------------------

# The loop budget of the specification (section 11) fixes hold ahead of the
# address mux, so that no hold buffer sits between the mux and the macros'
# address and enable pins. Write data and masks are not part of the loops.
#
# The mux of a pin is taken from the synthesized netlist, where the pin is
# driven by the select of the RTL's address or enable (an AO21, AO221, AO331
# and the like), in places followed by an inverter. The mux is therefore the
# cells from the pin back to the first cell with more than one data input.
# The layout keeps their names and may resize them, so they are matched by
# name and by cell family without drive strength and threshold voltage. The
# setup repair can also rebuild a mux from other gates, and then the first
# cell with more than one data input stands for it.
#
# Every other cell on the way from the pin to its mux is counted, whatever
# its name or kind. The placement repair buffers these wires for setup, as
# the budget plans, and the repairs after it must leave them alone. A cell
# that is not in the placed layout's path of the same pin, and every delay
# cell, is therefore counted as a hold buffer. A cell of the placed path is
# found again by its name, since the repairs may resize it into another
# family of the same function (an inverter into a clock inverter); such
# cells are listed. A cell of the synthesized mux is likewise found by its
# name when the repairs have resized it into a family of the same function;
# it is listed as a resized mux cell and is not counted.

set loop_pins      {addr_in ce_in we_in raddr_in waddr_in ren_in wen_in}
# 14 macros and 164 pins in the strips, 22 and 244 in the 256x32 derivative
# (MACRO_COUNT, MACRO_LOOP_PINS, from the Makefile)
set macro_count    $::env(MACRO_COUNT)
set loop_pin_count $::env(MACRO_LOOP_PINS)

# ---------------------------------------------------------------------------
# Netlist walk
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Input nets of a cell, less open inputs and tie cells' nets
proc data_nets {cell} {
    set nets {}
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        set source [driver_of $net]
        if {$source ne "NULL" && [is_tie $source]} {
            continue
        }
        lappend nets $net
    }
    return [lsort -unique $nets]
}

proc is_tie {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc family {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master "" name
    return $name
}

proc label {cell} {
    return [list [$cell getName] [family [[$cell getMaster] getName]]]
}

# Families of one function, into which the repairs may resize a cell
set same_function {{INV CKINVDC}}

proc same_function {a b} {
    if {$a eq $b} {
        return 1
    }
    foreach group $::same_function {
        if {[lsearch -exact $group $a] >= 0 && [lsearch -exact $group $b] >= 0} {
            return 1
        }
    }
    return 0
}

# Index in a list of labels of the cell of that name and of the same
# function, or -1
proc find_label {labels cell} {
    lassign $cell name kind
    foreach index [lsearch -all -index 0 -exact $labels $name] {
        if {[same_function [lindex $labels $index 1] $kind]} {
            return $index
        }
    }
    return -1
}

# Cells from the pin back to the first one with other than one data input
proc trace {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $cells] < 64} {
        set cell [driver_of $net]
        if {$cell eq "NULL"} {
            break
        }
        lappend cells $cell
        set nets [data_nets $cell]
        if {[llength $nets] != 1} {
            break
        }
        set net [lindex $nets 0]
    }
    return $cells
}

# {pin iterm} of every macro address and enable pin
proc loop_pins_of {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set base [regsub {\[.*} [[$iterm getMTerm] getName] ""]
            if {[lsearch -exact $::loop_pins $base] >= 0} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
            }
        }
    }
    return $found
}

proc read_layout {def} {
    set db [odb::dbDatabase_create]
    foreach lef $::env(LEFS) {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL"} {
        puts "FAIL: cannot read $def"
        exit 1
    }
    return [$chip getBlock]
}

# ---------------------------------------------------------------------------
# Mux of each pin, from the synthesized netlist
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTH)
link_design $::env(TOP)

set mux {}
foreach {pin iterm} [loop_pins_of [ord::get_db_block]] {
    set cells [trace $iterm]
    set last  [lindex $cells end]
    if {![llength $cells] || [llength [data_nets $last]] < 2 || [[$last getMaster] isSequential]} {
        puts "FAIL: no mux in front of $pin in the synthesized netlist"
        exit 1
    }
    dict set mux $pin [lmap cell $cells {label $cell}]
}
puts "synthesized netlist: [dict size $mux] address and enable pins"

# ---------------------------------------------------------------------------
# Cells after the mux
# ---------------------------------------------------------------------------

# {after rebuilt missing}: the cells between each pin and its mux
# ({pin {cells}}), the mux of each pin whose mux the repairs have rebuilt,
# and the path of each pin that reaches no mux. Cells of the synthesized
# mux that the repairs resized into a family of the same function go to
# ::mux_resized.
proc cells_after_mux {block} {
    set after   {}
    set rebuilt {}
    set missing {}
    foreach {pin iterm} [loop_pins_of $block] {
        set cells [trace $iterm]
        set last  [lindex $cells end]
        set path  [lmap cell $cells {label $cell}]
        if {![llength $cells] || [llength [data_nets $last]] < 2
                || [[$last getMaster] isSequential] || [[$last getMaster] isBlock]} {
            dict set missing $pin $path
            continue
        }
        set own [expr {[dict exists $::mux $pin] ? [dict get $::mux $pin] : {}}]
        if {[lindex $path end] ne [lindex $own end]} {
            dict set rebuilt $pin [lindex $path end]
        }
        dict set after $pin {}
        foreach cell [lrange $path 0 end-1] {
            if {[lsearch -exact $own $cell] >= 0} {
                continue
            }
            set index [find_label $own $cell]
            if {$index >= 0 && ![string match HB* [lindex $cell 1]]} {
                dict set ::mux_resized [lindex $cell 0] "[lindex $own $index 1] to [lindex $cell 1]"
                continue
            }
            dict lappend after $pin $cell
        }
    }
    return [list $after $rebuilt $missing]
}

proc chain {cells} {
    return [join [lmap cell $cells {join $cell " "}] " <- "]
}

set mux_resized {}
lassign [cells_after_mux [read_layout $::env(PLACED_DEF)]] placed rebuilt missing
if {[dict size $missing]} {
    puts "FAIL: [dict size $missing] address and enable pins of the placed layout reach no mux"
    exit 1
}

set layout_block [read_layout $::env(DEF)]

# Annotations to source on top, such as a deliberate fault
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} {
    foreach script $::env(EXTRA) {
        source $script
    }
}

set mux_resized {}
lassign [cells_after_mux $layout_block] final rebuilt missing

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

set macros    {}
set repeaters {}
set added     {}
set flagged   0
dict for {pin cells} [dict merge $final $missing] {
    lappend macros [lindex [split $pin /] 0]
}
dict for {pin cells} $missing {
    puts "no mux at $pin: [chain $cells]"
}
dict for {pin cell} $rebuilt {
    puts "mux rebuilt at $pin: [join $cell { }] for [join [lindex [dict get $mux $pin] end] { }]"
}
set resized {}
dict for {pin cells} $final {
    set reference [expr {[dict exists $placed $pin] ? [dict get $placed $pin] : {}}]
    set names [lmap item $reference {lindex $item 0}]
    set holds 0
    foreach cell $cells {
        lassign $cell name kind
        dict set repeaters $name $kind
        set index [lsearch -exact $names $name]
        if {[string match HB* $kind] || $index < 0} {
            dict set added $name $kind
            incr holds
        } elseif {[lindex $reference $index 1] ne $kind} {
            dict set resized $name "[lindex $reference $index 1] to $kind"
        }
    }
    if {$holds} {
        incr flagged
        set end [expr {[dict exists $rebuilt $pin] ? [dict get $rebuilt $pin] : [lindex [dict get $mux $pin] end]}]
        puts "hold buffer at $pin: [chain [concat $cells [list $end]]]"
    }
}
set macros [llength [lsort -unique $macros]]
set pins   [expr {[dict size $final] + [dict size $missing]}]

set kinds {}
foreach kind [dict values $repeaters] {
    dict incr kinds $kind
}
puts "cells after the mux by family: [lsort -stride 2 -index 0 $kinds]"
puts "FIGURE macro_loop_pins $pins"
puts "FIGURE macro_loop_cells_after_mux [dict size $repeaters]"
dict for {name change} $resized {
    puts "resized into another family on a loop path: $name, $change"
}
dict for {name change} $mux_resized {
    puts "mux cell resized into another family of its function: $name, $change"
}
puts "FIGURE macro_loop_cells_added_after_placement [dict size $added]"
puts "FIGURE macro_loop_cells_resized_to_other_family [dict size $resized]"
puts "FIGURE macro_loop_mux_cells_resized [dict size $mux_resized]"
puts "FIGURE macro_loop_pins_mux_rebuilt [dict size $rebuilt]"
puts "FIGURE macro_loop_pins_without_mux [dict size $missing]"
puts "FIGURE macro_loop_pins_with_hold_buffer $flagged"

if {$macros != $macro_count || $pins != $loop_pin_count} {
    puts "FAIL: expected $loop_pin_count address and enable pins on $macro_count macros, found $pins on $macros"
    exit 1
}
if {[dict size $missing]} {
    puts "FAIL: [dict size $missing] macro address or enable pins reach no mux"
    exit 1
}
if {$flagged > 0} {
    puts "FAIL: $flagged macro address or enable pins have a hold buffer after the address mux"
    exit 1
}
puts "PASS: no hold buffer between the address mux and $pins address and enable pins of $macros macros"
