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

# Report text, for the figures that only a report gives
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail $message
    }
    return $text
}

# Rows {pin limit value slack} of a slew or capacitance check on one net
proc limit_rows {check net} {
    set text [captured {report_check_types -$check -net $net -max_count 100000 -digits 4 -no_line_splits}]
    set rows {}
    foreach {all pin limit value slack} [regexp -all -inline -line \
            {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        lappend rows [list $pin $limit $value $slack]
    }
    return $rows
}

# The reports give ps and fF, and the view must be written in the same units
if {abs([sta::time_sta_ui 1e-12] - 1) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1) > 1e-6} {
    fail "the session's units are not ps and fF"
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
if {[llength [all_clocks]] != 1 || [llength $clock_ports] != 1} {
    fail "the constraints must define exactly one clock on one port"
}
set clock [lindex [all_clocks] 0]

# Signal ports by direction, with their nets
set directions {}
set port_objects {}
set port_nets {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $supplies $name]} continue
    dict set directions $name [get_property $port direction]
    dict set port_objects $name $port
    dict set port_nets $name [[[sta::get_port_pin $port] term] net]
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

# ============================================================================
# Clock pin and leakage, with the derates
# ============================================================================

# Minimum period: the period less the worst setup slack of the register and
# macro paths. Paths from inputs and to outputs are left out, because the
# port budgets bound them.
set min_period [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
if {![string is double -strict $min_period] || $min_period <= 0} {
    fail "no minimum period for [get_name $clock]"
}

# Minimum pulse widths at the clock port: the clock's own high or low time
# less the worst slack of that pulse-width check, so the tree's distortion
# and its reconvergence credit count as the timer takes them.
lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_time fall_time
set period [sta::time_sta_ui [$clock period]]
set waveform [dict create high [expr {$fall_time - $rise_time}] low [expr {$period - $fall_time + $rise_time}]]

set text [captured {report_check_types -min_pulse_width -max_count 10000000 -digits 4 -no_line_splits}]
set pulse_checks 0
set worst_pulse {}
foreach {all pin sense slack} [regexp -all -inline -line \
        {^(\S+) \((high|low)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    incr pulse_checks
    if {![dict exists $worst_pulse $sense] || $slack < [lindex [dict get $worst_pulse $sense] 0]} {
        dict set worst_pulse $sense [list $slack $pin]
    }
}
set min_pulse_width {}
foreach sense {high low} {
    if {![dict exists $worst_pulse $sense]} {
        fail "no $sense pulse-width check in the block"
    }
    lassign [dict get $worst_pulse $sense] slack pin
    dict set min_pulse_width $sense [expr {[dict get $waveform $sense] - $slack}]
    puts [format "views: %s min_pulse_width_%s %.1f ps, from %s (%d checks)" \
              $corner $sense [dict get $min_pulse_width $sense] $pin $pulse_checks]
}
puts [format "views: %s min_period %.1f ps, period %.1f ps" $corner $min_period $period]

# Leakage of every cell and macro, in the view's own unit. The power figures
# come in the order internal, switching, leakage, total, first for the whole
# block and then for its groups, of which the macros are the fifth.
set power [sta::design_power [sta::cmd_scene]]
set leakage [lindex $power 2]
set macro_leakage [lindex $power 18]
if {![string is double -strict $leakage] || $leakage <= 0} {
    fail "no leakage power for the block"
}
puts [format "views: %s leakage %.4f mW, of which macros %.4f mW" $corner [expr {$leakage * 1e3}] \
          [expr {$macro_leakage * 1e3}]]

# ============================================================================
# Plain timing
# ============================================================================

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

# ============================================================================
# Port limits
# ============================================================================

# An input may have the slew that the tightest cell pin on its net allows
set max_transition {}
dict for {name direction} $directions {
    if {$direction ne "input"} continue
    set limits {}
    foreach row [limit_rows max_slew [dict get $port_nets $name]] {
        if {[lindex $row 0] ne $name} {
            lappend limits [lindex $row 1]
        }
    }
    if {![llength $limits]} {
        fail "input $name reaches no pin with a transition limit"
    }
    dict set max_transition $name [tcl::mathfunc::min {*}$limits]
}

# The timer keeps the port's load inside the parasitics that it reduced
# before, so every load change below reads the SPEF again.
proc reload {} {
    read_spef $::env(VIEW_SPEF)
}

# An output may take what its driver's limit leaves over the block's own
# wire and pins, which is the capacitance check's slack without a load
reload
set max_capacitance {}
dict for {name direction} $directions {
    if {$direction ne "output"} continue
    set rows [limit_rows max_capacitance [dict get $port_nets $name]]
    if {[llength $rows] != 1} {
        fail "output $name has [llength $rows] drivers with a capacitance limit"
    }
    set allowance [lindex $rows 0 3]
    if {$allowance <= 0} {
        fail "the driver of output $name has no capacitance to spare ([lindex $rows 0 0], $allowance fF)"
    }
    dict set max_capacitance $name $allowance
}

foreach {label values unit} [list max_transition [dict values $max_transition] ps \
                                 max_capacitance [dict values $max_capacitance] fF] {
    puts [format "views: %s %s %d ports, %.2f to %.2f %s" $corner $label [llength $values] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $unit]
}

# ============================================================================
# Early clock-to-output
# ============================================================================

set channel [open $view]
set lines [split [read -nonewline $channel] \n]
close $channel

# Load axis and pin capacitance of each output, from its written late arc
set load_axis {}
set pin_capacitance {}
set pin ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> pin]} continue
    if {![dict exists $directions $pin] || [dict get $directions $pin] ne "output"} continue
    if {![dict exists $pin_capacitance $pin] && [regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> value]} {
        dict set pin_capacitance $pin $value
    }
    if {![dict exists $load_axis $pin] && [regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
        dict set load_axis $pin [lmap value [split $numbers ,] {string trim $value}]
    }
}
dict for {name axis} $load_axis {
    if {![dict exists $pin_capacitance $name]} {
        fail "output $name has no capacitance in the written view"
    }
}

# Each output is timed at every load of its axis from min paths with the
# early clock latency, without derates, as the late arcs are written. A
# parent counts the pin's own capacitance, which stands for the block's
# wire and pins, into the load of both arcs, so the early tables are
# indexed by the load plus that capacitance. The late arcs are timed the
# same way from max paths and take the place of the writer's: on the long
# scan output paths of the 900 MHz grade the writer's late arcs were up to
# 6.1 ps short of the flat block, over the read-back's 5 ps (run 20).
set early {}
set late {}
set steps [tcl::mathfunc::max {*}[lmap axis [dict values $load_axis] {llength $axis}]]
for {set step 0} {$step < $steps} {incr step} {
    dict for {name axis} $load_axis {
        if {$step < [llength $axis]} {
            set_load [lindex $axis $step] [dict get $port_objects $name]
        }
    }
    reload
    dict for {name axis} $load_axis {
        if {$step >= [llength $axis]} continue
        set port_pin [sta::get_port_pin [dict get $port_objects $name]]
        foreach {table key} {cell_rise arrival_min_rise cell_fall arrival_min_fall
                             rise_transition slew_min_rise fall_transition slew_min_fall} {
            set value [get_property $port_pin $key]
            if {![string is double -strict $value] || abs($value) > 1e9} {
                fail "output $name has no $key at [lindex $axis $step] fF"
            }
            dict lappend early $name $table $value
        }
        foreach {table key} {cell_rise arrival_max_rise cell_fall arrival_max_fall
                             rise_transition slew_max_rise fall_transition slew_max_fall} {
            set value [get_property $port_pin $key]
            if {![string is double -strict $value] || abs($value) > 1e9} {
                fail "output $name has no $key at [lindex $axis $step] fF"
            }
            dict lappend late $name $table $value
        }
    }
}
puts "views: $corner early and late clock-to-output of [dict size $load_axis] outputs at $steps loads"

# ============================================================================
# Rewrite of the written view
# ============================================================================

# A values line with every number moved by offset
proc shifted {line offset} {
    if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        fail "no values in '$line'"
    }
    set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}]
    return "$head[join $shifted ,]$tail"
}

# An index line with the axis of an output's own arcs, early and late
proc early_index {line port} {
    if {![regexp {^(\s*index_1\(")[^"]*("\);.*)$} $line -> head tail]} {
        fail "no index in '$line'"
    }
    set capacitance [dict get $::pin_capacitance $port]
    set axis [lmap load [dict get $::load_axis $port] {format %.5f [expr {$load + $capacitance}]}]
    return "$head[join $axis {,  }]$tail"
}

# A values line with the early or late figures of one table of an output
proc early_values {line port table {figures early}} {
    if {![regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
        fail "no values in '$line'"
    }
    set values {}
    foreach {name value} [dict get [set ::$figures] $port] {
        if {$name eq $table} {
            lappend values [format %.5f $value]
        }
    }
    return "$head[join $values ,]$tail"
}

# A timing group of an input gets the derates into its checks. One of an
# output takes the late figures of the block's own timing and is repeated
# with the early figures, both indexed by the load plus the pin's
# capacitance. The repeat carries an sdf_cond, so that a reader keeps both
# arcs and takes the earlier one for hold.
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
        if {$type eq "rising_edge" && [regexp {^\s*index_1\(} $line]} {
            lappend result [early_index $line $pin]
            lappend early [early_index $line $pin]
            continue
        }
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
            } elseif {$type eq "rising_edge"} {
                lappend result [early_values $line $pin $table late]
                lappend early [early_values $line $pin $table]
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

# Leakage in the unit of the view's header
set scales {W 1 mW 1e-3 uW 1e-6 nW 1e-9 pW 1e-12}
set leakage_unit ""
foreach line $lines {
    regexp {^\s*leakage_power_unit\s*:\s*"?1([munp]?W)"?\s*;} $line -> leakage_unit
}
if {$leakage_unit eq ""} {
    fail "the written view has no leakage_power_unit"
}
set leakage_value [format %.1f [expr {$leakage / [dict get $scales $leakage_unit]}]]

# Attributes of one pin group, after its capacitance
proc pin_attributes {pin indent} {
    set attributes {}
    if {$pin in $::clock_ports} {
        lappend attributes [format "%smin_period : %.4f;" $indent $::min_period]
        foreach sense {high low} {
            lappend attributes [format "%smin_pulse_width_%s : %.4f;" $indent $sense \
                                    [dict get $::min_pulse_width $sense]]
        }
    }
    if {[dict exists $::max_transition $pin]} {
        lappend attributes [format "%smax_transition : %.4f;" $indent [dict get $::max_transition $pin]]
    }
    if {[dict exists $::max_capacitance $pin]} {
        lappend attributes [format "%smax_capacitance : %.4f;" $indent [dict get $::max_capacitance $pin]]
    }
    return $attributes
}

# Supply pins, timing groups, voltages, leakage and pin limits
array set calibration {setup {} hold {}}
array set raised {setup {} hold {}}
set edited {}
set pin ""
set limited {}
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
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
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
    if {[regexp {^(\s*)area\s*:} $line -> indent]} {
        lappend edited "${indent}cell_leakage_power : $leakage_value;"
    }
    if {$pin ne "" && [dict exists $directions $pin] && ![dict exists $limited $pin]
        && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
        lappend edited {*}[pin_attributes $pin $indent]
        dict set limited $pin 1
    }
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage]} {
        lappend edited ""
        dict for {name type} $supplies {
            lappend edited [format {  voltage_map("%s", %.2f);} $name [expr {$type eq "POWER" ? $voltage : 0}]]
        }
    }
}

# Every signal pin must have had its limits added
set unlimited {}
foreach name [dict keys $directions] {
    if {![dict exists $limited $name]} {
        lappend unlimited $name
    }
}
if {[llength $unlimited]} {
    fail "no pin group with a capacitance for [join [lrange $unlimited 0 3] {, }]"
}
if {[llength [lsearch -all -regexp $edited {^\s*cell_leakage_power\s*:}]] != 1} {
    fail "the written view has no single cell area for the leakage"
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
