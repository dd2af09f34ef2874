# ============================================================================
# views_timing.tcl  -  Liberty view of the routed block, one corner
# ============================================================================

# One corner is loaded at a time: with several, every timing view would get
# the slow clock-to-output and hide hold at the parent.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_OUT)
set top    $::env(VIEW_TOP)
set view   $out/${top}_$corner.lib

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_def $::env(VIEW_DEF)

# The views' constraints have no driving cells, which write_timing_model
# would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

proc fail {message} {
    puts "views: FAIL $::corner: $message"
    exit 1
}

# ============================================================================
# Ports
# ============================================================================

# Supply and clock ports
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [$bterm getSigType]
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Slack and arrival of every other port
set time_keys {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
               arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}

proc port_times {} {
    set times {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $::supplies $name] || $name in $::clock_ports} continue
        set pin [sta::get_port_pin $port]
        foreach key $::time_keys {
            dict set times $name $key [get_property $pin $key]
        }
    }
    return $times
}

# ============================================================================
# Timing view
# ============================================================================

# The writer comes first. It takes the clock-to-output from the arrivals as
# they stand, so timing reported before it would leave the derates in them.
write_timing_model -library_name ${top}_$corner $view

report_checks -path_delay min_max -format end -digits 1 > $out/timing_$corner.txt
set derated [port_times]

# write_timing_model times the block without the constraints' derates, and
# the parent derates only the view's delay arcs. The checks of every input
# are therefore raised by what the derates add to them in the flat block.
# The same ports are timed once more as the writer sees them, without
# derates and output loads, to take the difference.
unset_timing_derate
set_load 0 [all_outputs]
set plain [port_times]

# Figures of one port
proc number {times port key} {
    set value [dict get $times $port $key]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        fail "$port has no $key"
    }
    return $value
}

# Setup or hold requirement of an input, less a constant of the clock
proc requirement {times port check edge} {
    if {$check eq "setup"} {
        expr {-[number $times $port slack_max_$edge] - [number $times $port arrival_max_$edge]}
    } else {
        expr {[number $times $port arrival_min_$edge] - [number $times $port slack_min_$edge]}
    }
}

# Latest less earliest clock-to-output, without derates
proc output_spread {port edge} {
    expr {[number $::plain $port arrival_max_$edge] - [number $::plain $port arrival_min_$edge]}
}

# ============================================================================
# Rewrite of the written view
# ============================================================================

set channel [open $view]
set lines [split [read -nonewline $channel] \n]
close $channel

# A values line with every number moved by offset
proc shifted {line offset} {
    if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        fail "no values in '$line'"
    }
    set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}]
    return "$head[join $shifted ,]$tail"
}

# A timing group of an input gets the derates into its checks. One of an
# output is kept as the late arc and repeated with the early clock-to-output.
# The repeat carries an sdf_cond, so that a reader keeps both arcs and takes
# the earlier one for hold.
proc timing_group {pin group} {
    global calibration raised
    set type ""
    foreach line $group {
        regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
    }
    set result {}
    set early {}
    set table ""
    foreach line $group {
        regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
        if {[regexp {^\s*values\(} $line]} {
            set edge [dict get {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall
                                rise_transition rise fall_transition fall} $table]
            if {$type in {setup_rising hold_rising}} {
                set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
                regexp {values\("([^"]*)"\)} $line -> written
                set frame [requirement $::plain $pin $check $edge]
                set offset [expr {[requirement $::derated $pin $check $edge] - $frame}]
                lappend calibration($check) [expr {$written - $frame}]
                lappend raised($check) $offset
                set line [shifted $line $offset]
            } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
                lappend early [shifted $line [expr {-[output_spread $pin $edge]}]]
                lappend result $line
                continue
            }
        }
        lappend result $line
        lappend early $line
        if {$type eq "rising_edge" && [regexp {^\s*timing_type\s*:} $line]} {
            regexp {^(\s*)} $line -> indent
            lappend early "${indent}sdf_cond : \"1'b1\";"
        }
    }
    if {$type eq "rising_edge"} {
        return [concat $result $early]
    }
    if {$type ni {setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
        fail "$pin has a timing group of type '$type'"
    }
    return $result
}

# Supply pins, timing groups and voltages
array set calibration {setup {} hold {}}
array set raised {setup {} hold {}}
set edited {}
set pin ""
set group {}
set depth 0
set skip 0
foreach line $lines {
    if {$skip} {
        if {[regexp {^\s*\}\s*$} $line]} {
            set skip 0
        }
        continue
    }
    if {[llength $group]} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            lappend edited {*}[timing_group $pin $group]
            set group {}
        }
        continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{\s*$} $line -> indent pin] && [dict exists $supplies $pin]} {
        set kind [dict get {POWER primary_power GROUND primary_ground} [dict get $supplies $pin]]
        lappend edited "${indent}pg_pin(\"$pin\") \{" "${indent}  pg_type : $kind;" \
            "${indent}  voltage_name : \"$pin\";" "${indent}\}"
        set skip 1
        continue
    }
    if {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    # The writer leaves the area without its semicolon
    if {[regexp {^\s*area\s*:\s*[0-9.]+\s*$} $line]} {
        set line "[string trimright $line];"
    }
    lappend edited $line
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage]} {
        lappend edited ""
        dict for {name type} $supplies {
            lappend edited [format {  voltage_map("%s", %.2f);} $name [expr {$type eq "POWER" ? $voltage : 0}]]
        }
    }
}

# The writer's own checks must equal the plain timing of this session up to
# the clock's constant, or the raise above would not apply to them.
foreach check {setup hold} {
    if {![llength $calibration($check)]} {
        fail "the written view has no $check checks"
    }
    set spread [expr {[tcl::mathfunc::max {*}$calibration($check)] - [tcl::mathfunc::min {*}$calibration($check)]}]
    puts [format "views: %s %s checks %d, raised by %.1f to %.1f ps, writer against plain timing within %.2f ps" \
              $corner $check [llength $calibration($check)] [tcl::mathfunc::min {*}$raised($check)] \
              [tcl::mathfunc::max {*}$raised($check)] $spread]
    if {$spread > 0.5} {
        fail "the writer's $check checks differ from the plain timing by up to [format %.2f $spread] ps"
    }
}

# Committed copy, with a header naming its generator
set channel [open $view w]
puts $channel "/* Generated by make views (flow/views_timing.tcl) from the routed layout; do not edit */"
puts $channel [join $edited \n]
close $channel
puts "views: $corner written to $view"
