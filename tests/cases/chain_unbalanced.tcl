# ============================================================================
# chain_unbalanced.tcl  -  bad input for the floorplan check's chain balance
# ============================================================================
# Writes a copy of a placed layout in which the first three of the design's
# own flops on chain 0 carry the spare flops' name prefix. Chain 0 then
# holds three fewer of the design's own flops than before, so the own
# flops' chain lengths differ by at least two and "chains balanced" must
# fail, while every flop stays on its chain.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# The flops behind a net, through the buffers and inverters of the repairs
proc next_flops {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {![[$inst getMaster] isSequential]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set net [[$block findBTerm "scan_in\[0\]"] getNet]
set renamed {}
while {[llength $renamed] < 3} {
    set flops [next_flops $net]
    if {[llength $flops] != 1} {
        puts "chain_unbalanced: chain 0 forks or ends after [llength $renamed] renamed flops"
        exit 1
    }
    set flop [lindex $flops 0]
    set net [[$flop findITerm QN] getNet]
    if {[string match spare_* [$flop getName]]} continue
    set name [$flop getName]
    if {![$flop rename "spare_chain0_[llength $renamed]"]} {
        puts "chain_unbalanced: cannot rename $name"
        exit 1
    }
    lappend renamed $name
}
puts "chain_unbalanced: renamed [join $renamed {, }]"
write_def $::env(BAD_DEF)
