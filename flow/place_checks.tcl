# ============================================================================
# place_checks.tcl  -  constraints, macros and supplies after placement
# ============================================================================

# Repair buffers join the grid like every other cell
global_connect
source $::env(FLOW_DIR)/layout_checks.tcl

# ----------------------------------------------------------------------------
# Every name in the constraints matches
# ----------------------------------------------------------------------------

# The constraints are read again with queries that fail on an empty result,
# so a name that has gone from the netlist stops the flow.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraints: QUERY $args matches nothing"
        }
        return $found
    }]
}
set status [catch {read_sdc $::env(FLOW_SDC_FILE)} message]
foreach query $queries {
    rename $query {}
    rename ::checked_$query $query
}
if {$status} {
    error $message
}

# ----------------------------------------------------------------------------
# Every endpoint is timed
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose > $report
if {[file size $report] > 0} {
    puts [read [set channel [open $report]]]
    close $channel
    error "constraints: check_setup finds gaps, see $report"
}
puts "place checks: constraints match the netlist, every endpoint is timed"
