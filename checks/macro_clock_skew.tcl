# ---------------------------------------------------------------------------
# macro_clock_skew.tcl  -  clock arrival spread at the macros
# ---------------------------------------------------------------------------

# The loop budget of the specification (section 11) allows 40 ps of clock
# skew between the table copies' macros, at SS.
set limit_ps 40.0

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
foreach sdc $::env(SDCS) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Annotations to source on top, such as a deliberate fault
if {[info exists ::env(EXTRA)]} {
    foreach script $::env(EXTRA) {
        source $script
    }
}
report_worst_slack -max

# Late arrival at every macro clock pin
set arrivals {}
foreach macro [get_cells *u_macro] {
    foreach pin [get_pins -of_objects $macro] {
        if {[lsearch {clk rclk wclk} [get_property $pin lib_pin_name]] >= 0} {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                puts "FAIL: no clock arrives at [get_full_name $pin] ($arrival)"
                exit 1
            }
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
    }
}
# 20 in the strips, 28 in the 256x32 derivative (MACRO_CLOCK_PINS, from the
# Makefile)
if {[llength $arrivals] != $::env(MACRO_CLOCK_PINS)} {
    puts "FAIL: found [llength $arrivals] macro clock pins, expected $::env(MACRO_CLOCK_PINS)"
    exit 1
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest first
lassign [lindex $arrivals end] latest last
set spread [expr {$latest - $earliest}]
puts [format "earliest %.1f ps at %s" $earliest $first]
puts [format "latest   %.1f ps at %s" $latest $last]
puts [format "FIGURE macro_clock_spread_ps %.1f" $spread]
puts [format "FIGURE macro_clock_latency_ps %.1f" $latest]
if {$spread > $limit_ps} {
    puts [format "FAIL: macro clock spread %.1f ps is above %.1f ps" $spread $limit_ps]
    exit 1
}
puts [format "PASS: macro clock spread %.1f ps is within %.1f ps" $spread $limit_ps]
