# ============================================================================
# scan_order.tcl  -  chains restitched in clock leaf order
# ============================================================================

# A link between flops on different leaves of the tree sees their skew,
# which at FF exceeds the clock-to-output of the link, so each such link
# needs hold buffers. Restitched after the tree, each chain runs through
# the flops of one leaf before it moves on to the next, and only the
# steps from leaf to leaf are at risk.
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Ends of each chain
# ----------------------------------------------------------------------------

# Chain heads are the nets behind the scan_in ports and their port buffers;
# a chain ends at the scan_out port or at the input of its port buffer. The
# repair at placement may have turned a port buffer into a pair of
# inverters, which counts as a port buffer too: left out, the restitched
# chain met the port with no buffer between (scan_out[7] at 1111 ps).
proc is_buffer {inst} {
    regexp {^BUFx} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INVx} [[$inst getMaster] getName]
}

# The only load of a net, or NULL
proc only_load {net} {
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![[lindex $loads 0] isInputSignal]} {
        return NULL
    }
    lindex $loads 0
}

# The cell that drives a net and nothing else, or NULL
proc sole_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [$net getBTerms] ne ""} {
        return NULL
    }
    $driver getInst
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set load [only_load $net]
        if {$load eq "NULL"} break
        set inst [$load getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm Y] getNet]
            continue
        }
        set inner [expr {[is_inverter $inst] ? [only_load [[$inst findITerm Y] getNet]] : "NULL"}]
        if {$inner eq "NULL" || ![is_inverter [$inner getInst]]} break
        set net [[[$inner getInst] findITerm Y] getNet]
    }
    lappend heads $net

    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$port getNet] getFirstOutput]
    set tail $port
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set tail [[$driver getInst] findITerm A]
    } elseif {$driver ne "NULL" && [is_inverter [$driver getInst]]} {
        set inner [sole_driver [[[$driver getInst] findITerm A] getNet]]
        if {$inner ne "NULL" && [is_inverter $inner]} {
            set tail [$inner findITerm A]
        }
    }
    lappend tails $tail
}

# ----------------------------------------------------------------------------
# Flops by clock leaf
# ----------------------------------------------------------------------------

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
}

proc centre {flops index} {
    expr {double([tcl::mathop::+ {*}[lmap flop $flops {lindex $flop $index}]]) / [llength $flops]}
}

# Leaves by the height of their centre, then their flops in that order
set ranked {}
dict for {leaf flops} $leaves {
    lappend ranked [list [centre $flops 1] $leaf]
}
set order {}
foreach entry [lsort -real -index 0 $ranked] {
    foreach flop [dict get $leaves [lindex $entry 1]] {
        lappend order [concat $flop [list [lindex $entry 1]]]
    }
}
set count [llength $order]

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------

set old_links {}
foreach flop $order {
    set pin [[lindex $flop 2] findITerm SI]
    lappend old_links [[$pin getNet] getName]
    $pin disconnect
}

# Each chain takes an equal share of the flops, from the bottom up. Inside a
# chain the leaves run west to east by their centres, and a leaf's flops
# climb and fall through columns 2 um wide. Neighbouring leaves overlap in
# x, so each leaf is walked from whichever end lies nearer the last flop:
# walked always from the west, every leaf change ran back across the leaf
# before it, and those links added a sixth to the horizontal wiring.
set column [expr {2.0 * $dbu}]
set steps 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set share [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set parts {}
    foreach flop $share {
        dict lappend parts [lindex $flop 3] $flop
    }
    set ranked {}
    dict for {leaf flops} $parts {
        lappend ranked [list [centre $flops 0] $flops]
    }
    set sequence {}
    set here_x 0
    set here_y 0
    foreach entry [lsort -real -index 0 $ranked] {
        set placed {}
        foreach flop [lindex $entry 1] {
            lassign $flop x y inst
            set index [expr {int($x / $column)}]
            lappend placed [list $index [expr {$index % 2 ? -$y : $y}] $inst $x $y]
        }
        set walk [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
        set back [lreverse $walk]
        lassign [lindex $walk 0] - - - west_x west_y
        lassign [lindex $back 0] - - - east_x east_y
        if {abs($east_x - $here_x) + abs($east_y - $here_y) < abs($west_x - $here_x) + abs($west_y - $here_y)} {
            set walk $back
        }
        foreach flop $walk {
            lappend sequence [lindex $flop 2]
        }
        lassign [lindex $walk end] - - - here_x here_y
        incr steps
    }

    set net [lindex $heads $chain]
    foreach inst $sequence {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $net
        }
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $net
    lappend lengths [llength $sequence]
}

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------

# Buffers that the placement repair put on the old links may now drive
# nothing; they go, and so does each buffer that fed only them.
set removed 0
foreach name [lsort -unique $old_links] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

puts "scan: $count flops restitched over $steps leaf runs in chains of [lsort -integer -unique $lengths] flops,\
    $removed idle buffers removed"
