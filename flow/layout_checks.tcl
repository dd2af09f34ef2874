# ============================================================================
# layout_checks.tcl  -  legal macros and joined supply pins
# ============================================================================

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set grid   [$tech getManufacturingGrid]
set core   [$block getCoreArea]
set faults {}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    lappend faults "no macro is placed"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            if {[incr open] <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
            }
        }
    }
}
if {$open > 10} {
    lappend faults "[expr {$open - 10}] more supply pins are not on their supply"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "grid of $net: $message"
    }
}

if {[llength $faults]} {
    puts "Layout checks\n  [join $faults "\n  "]"
    error "layout checks: [llength $faults] faults"
}
puts "layout checks: [expr {[llength $boxes] / 2}] macros legal, every supply pin joined"
