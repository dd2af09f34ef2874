# ============================================================================
# scan_stitch.tcl  -  eight chains stitched by location
# ============================================================================

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set count [llength $flops]
if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
}

# Each chain takes a horizontal band of equal flop count and runs west to
# east, from scan_in on the west edge to scan_out on the east edge. Inside
# a band it climbs and falls through columns 2 um wide, so that each link
# is short.
set column [expr {2.0 * $dbu}]
set flops  [lsort -integer -index 1 $flops]

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set band {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop x y inst
        set index [expr {int($x / $column)}]
        set rank  [expr {$index % 2 ? -$y : $y}]
        lappend band [list $index $rank $inst]
    }
    set band [lsort -integer -index 0 [lsort -integer -index 1 $band]]

    # scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: chain $chain has no scan_in or scan_out port"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    foreach link $band {
        set inst [lindex $link 2]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $net
        }
    }

    # The RTL ties each scan output low: the port leaves its tie, and the tie
    # and any buffer behind it go once nothing else reads them.
    set tie [$out_port getNet]
    if {$tie ne "NULL"} {
        $out_port disconnect
    }
    while {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1
           && [[lindex [$tie getITerms] 0] isOutputSignal]} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
        set tie [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
    $out_port connect $net
    lappend lengths [llength $band]
}

puts "scan: $count flops in $chains chains of [lsort -integer -unique $lengths] flops"
