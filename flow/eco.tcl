# ============================================================================
# eco.tcl  -  power recovery and repair round on the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set out   $::env(RESULTS_DIR)

# The final report's extraction stands for both corners. The constraints
# are read after it, because the port budgets count from the mean clock
# arrival, which needs the parasitics.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Violations at each corner
# ============================================================================

# Failing checks of one kind, counted from the report's lines
proc violations {stage corner kind} {
    set file [file join $::env(REPORTS_DIR) eco_${stage}_${corner}_[string trimleft $kind -].rpt]
    report_check_types -violators -corner $corner -format end $kind > $file
    set channel [open $file]
    set count [regexp -all -line {VIOLATED\)?\s*$} [read $channel]]
    close $channel
    return $count
}

proc census {stage title} {
    set found 0
    puts "eco: $title"
    puts [format "  %-6s %10s %10s %8s %8s %8s %8s" corner setup_ps hold_ps setup hold slew cap]
    foreach corner $::env(CORNERS) {
        set counts {}
        foreach kind {-max_delay -min_delay -max_slew -max_capacitance} {
            set count [violations $stage $corner $kind]
            lappend counts $count
            incr found $count
        }
        set setup [worst_slack -max -corner $corner]
        set hold  [worst_slack -min -corner $corner]
        puts [format "  %-6s %10.1f %10.1f %8d %8d %8d %8d" $corner $setup $hold {*}$counts]
        if {($setup < 0 && ![lindex $counts 0]) || ($hold < 0 && ![lindex $counts 1])} {
            error "eco: negative slack at $corner, but its report lists no failing check"
        }

        # Slack under the flow's margins asks for a repair too
        set short [list [expr {$setup < $::env(REPAIR_SETUP_MARGIN)}] [expr {$hold < $::env(ECO_HOLD_FLOOR)}]]
        if {[lindex $short 0] || [lindex $short 1]} {
            puts [format "  %-6s under the margins of %s ps setup and %s ps hold" $corner \
                $::env(REPAIR_SETUP_MARGIN) $::env(ECO_HOLD_FLOOR)]
            incr found
        }
        dict set ::counts $corner [list [expr {[lindex $counts 0] + [lindex $short 0]}] \
            [expr {[lindex $counts 1] + [lindex $short 1]}] {*}[lrange $counts 2 3]]
    }
    return $found
}

file mkdir $::env(REPORTS_DIR)
set found [census before "checks of the routed layout"]

# ============================================================================
# Record of cells and connections
# ============================================================================

set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $pins
}

set connections {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
}

# ============================================================================
# Power recovery
# ============================================================================

# Threshold changes keep each cell's footprint and pins, so their wires stay;
# the nets of cells that go to a smaller drive are routed again below. Only
# the first round recovers power; later rounds repair what it left.
source $::env(FLOW_DIR)/power_recovery.tcl
set recovered [dict create threshold 0 size 0 tried 0 restored 0]
if {$::env(ECO_ROUND) == 1} {
    set recovered [::recovery::recover $::env(RECOVERY_SETUP_MARGIN) $::env(RECOVERY_LOOP_MARGIN) \
        $::env(ECO_HOLD_FLOOR) $::env(RECOVERY_SIZING)]
}
puts "eco: power recovery, [dict get $recovered threshold] cells to a higher threshold and\
    [dict get $recovered size] to a smaller drive, of [dict get $recovered tried] tried,\
    [dict get $recovered restored] taken back"
if {[dict get $recovered threshold] + [dict get $recovered size]} {
    set found [census recovered "checks after the power recovery"]
}

# Cells whose master changed only in flavour
proc threshold_changes {cells} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        set master [lindex [dict get $cells $name] 0]
        set current [[$inst getMaster] getName]
        if {$current ne $master && [::recovery::same_footprint $current $master]} {
            incr count
        }
    }
    return $count
}

if {!$found && ![dict get $recovered size]} {
    puts "eco: nothing to repair at [join $::env(CORNERS) { or }]; no wire is changed"
    write_db $out/6_1_fill.odb
    puts "eco: done, 0 cells added, 0 resized, 0 nets rerouted, [threshold_changes $cells] threshold changes"
    exit
}

# ============================================================================
# Repair
# ============================================================================

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

remove_fillers
global_route -start_incremental

set totals {0 0 0 0}
foreach corner $::env(CORNERS) {
    set totals [lmap total $totals count [dict get $::counts $corner] {expr {$total + $count}}]
}
lassign $totals setup hold slew capacitance
# No repair buffers the nets between the address mux and the macros
source $::env(FLOW_DIR)/loop_nets.tcl
puts "loop nets held for the repair: [::loop_nets_held 1]"
if {$slew + $capacitance} {
    repair_design -verbose
}
if {$setup} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -verbose
}
if {$hold} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -verbose
}
::loop_nets_held 0

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Every cell that kept its master and place is locked, so that the placer
# moves only what the repair added or resized.
set added   0
set resized 0
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        continue
    }
    lassign [dict get $cells $name] master location
    set current [[$inst getMaster] getName]
    if {$current ne $master && ![::recovery::same_footprint $current $master]} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Routing of the touched nets
# ============================================================================

# A net is touched when its pins changed, or when one of its cells was
# added, resized or moved.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set inst [$iterm getInst]
        if {![dict exists $cells [$inst getName]]} {
            set changed 1
        } else {
            lassign [dict get $cells [$inst getName]] master location
            set current [[$inst getMaster] getName]
            set changed [expr {($current ne $master && ![::recovery::same_footprint $current $master]) \
                || [$inst getLocation] ne $location}]
        }
    }
    if {$changed} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $added cells added, $resized resized, [llength $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file size $drc_report]} {
    error "eco: the router left violations, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out/6_1_fill.odb

# ============================================================================
# Checks of the repaired layout
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
if {[census after "checks after the repair"]} {
    puts "eco: violations remain after the repair"
}

puts "eco: done, $added cells added, $resized resized, [llength $touched] nets rerouted, [threshold_changes $cells] threshold changes"
