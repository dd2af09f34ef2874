# ============================================================================
# read_views.tcl  -  one read-back session of the hand-off views
# ============================================================================

# Each session prints what the tool read, one "view:" line a fact, and
# scripts/read_views.py judges it.

set session $::env(VIEW_SESSION)
set top     $::env(VIEW_TOP)

proc fact {args} {
    puts "view: [join $args]"
}

proc microns {value} {
    format %.4f [expr {double($value) / $::dbu}]
}

# ============================================================================
# Abstract
# ============================================================================

if {$session eq "abstract"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)

    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fact missing $top
        exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$master getOrigin] x y
    fact size [microns [$master getWidth]] [microns [$master getHeight]]
    fact origin [microns $x] [microns $y]
    fact class [$master getType]

    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                fact pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] \
                    [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        fact obstruction [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]
    }
    fact done
    exit 0
}

# ============================================================================
# Timing: flat block or Liberty view
# ============================================================================

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

if {$session eq "flat"} {
    read_verilog $::env(VIEW_NETLIST)
    link_design $top
} else {
    # A parent that holds the view and ties each of its ports to a port of
    # the same name, as the integrator's netlist will
    set cell [lindex [get_lib_cells */$top] 0]
    if {$cell eq ""} {
        fact missing $top
        exit 1
    }
    set names {}
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set name [get_name $port]
        set direction [get_property $port direction]
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [get_name [$members next]]
            }
            regexp {\[(\d+)\]$} [lindex $bits 0] -> first
            regexp {\[(\d+)\]$} [lindex $bits end] -> last
            set range "\[$first:$last\] "
        } else {
            set bits [list $name]
        }
        foreach bit $bits {
            fact libport $bit $direction
        }
        lappend names $name
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set parent $::env(VIEW_WORK)/${top}_parent.v
    set channel [open $parent w]
    puts $channel "module ${top}_parent ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $parent
    link_design ${top}_parent
}

# Both sessions read the same constraints. The view's delay arcs are written
# without derates and its checks with the block's own, so the parent derates
# the instance by the constraints' factors, as it would any cell.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {$session eq "flat"} {
    read_spef $::env(VIEW_SPEF)
}

# ============================================================================
# Port figures
# ============================================================================

# Inputs give the setup and hold requirement from their slack and arrival,
# outputs the clock-to-output from their arrival (launch edge at 0). The
# constant part of the checks (the period less the setup uncertainty, and
# the hold uncertainty) is read from the worst path of each kind, and is the
# same for the flat block and the view.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc seconds_to_ps {value} {
    expr {$value * 1e12}
}

set worst {max {} min {}}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        fact clock $name
        continue
    }
    set pin [sta::get_port_pin $port]
    if {$direction eq "input"} {
        set keys {slack_max_rise slack_max_fall arrival_max_rise arrival_max_fall
                  slack_min_rise slack_min_fall arrival_min_rise arrival_min_fall}
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e9
                && ([dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0])} {
                dict set worst $side [list $slack $port]
            }
        }
    } else {
        set keys {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
    }
    set values {}
    foreach key $keys {
        lappend values $key=[get_property $pin $key]
    }
    fact port $name $direction {*}$values
}

foreach side {max min} {
    if {[dict get $worst $side] eq ""} {
        fact constant $side none
        continue
    }
    set port [lindex [dict get $worst $side] 1]
    set path_end [lindex [find_timing_paths -from $port -path_delay $side] 0]
    set required [seconds_to_ps [$path_end data_required_time]]
    set margin   [seconds_to_ps [$path_end margin]]
    set latency  [seconds_to_ps [$path_end target_clk_delay]]
    set constant [expr {$side eq "max" ? $required + $margin - $latency : $required - $margin - $latency}]
    fact constant $side [format %.4f $constant] [get_full_name $port]
}

# ============================================================================
# Clock pin, leakage and port limits
# ============================================================================

# Report text, for the figures that only a report gives
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# Rows {pin limit value slack} of a slew or capacitance check
proc limit_rows {check args} {
    set text [captured {report_check_types -$check {*}$args -max_count 10000000 -digits 4 -no_line_splits}]
    set rows {}
    foreach {all pin limit value slack} [regexp -all -inline -line \
            {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        lappend rows [list $pin $limit $value $slack]
    }
    return $rows
}

# Rows {pin sense required actual slack} of the pulse-width checks
proc pulse_rows {} {
    set text [captured {report_check_types -min_pulse_width -max_count 10000000 -digits 4 -no_line_splits}]
    set rows {}
    foreach {all pin sense required actual slack} [regexp -all -inline -line \
            {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        lappend rows [list $pin $sense $required $actual $slack]
    }
    return $rows
}

fact leakage [lindex [sta::design_power [sta::cmd_scene]] 2]

set clock [lindex [all_clocks] 0]
if {$session eq "flat"} {
    # The block's own figures, as the timing view's writer takes them
    fact min_period [format %.4f [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]]

    lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_time fall_time
    set period [sta::time_sta_ui [$clock period]]
    set waveform [dict create high [expr {$fall_time - $rise_time}] low [expr {$period - $fall_time + $rise_time}]]
    set worst {}
    foreach row [pulse_rows] {
        lassign $row pin sense required actual slack
        if {![dict exists $worst $sense] || $slack < [dict get $worst $sense]} {
            dict set worst $sense $slack
        }
    }
    dict for {sense slack} $worst {
        fact pulse_width $sense [format %.4f [expr {[dict get $waveform $sense] - $slack}]]
    }

    # Tightest transition limit on the net of each input
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set limits {}
        foreach row [limit_rows max_slew -net [[[sta::get_port_pin $port] term] net]] {
            if {[lindex $row 0] ne $name} {
                lappend limits [lindex $row 1]
            }
        }
        if {[llength $limits]} {
            fact slew_limit $name [tcl::mathfunc::min {*}$limits]
        }
    }

    # Driver's capacitance limit and the block's own load on each output
    # net. The timer keeps the port load inside the parasitics that it
    # reduced before, so the SPEF is read again without it.
    set_load 0 [all_outputs]
    read_spef $::env(VIEW_SPEF)
    foreach port [all_outputs] {
        foreach row [limit_rows max_capacitance -net [[[sta::get_port_pin $port] term] net]] {
            fact cap_limit [get_full_name $port] [lindex $row 1] [lindex $row 2]
        }
    }
} else {
    # The view's own figures, as the parent's timer reads them at its pins
    set prefix u_block/
    set text [captured {report_check_types -min_period -max_count 1000 -digits 4 -no_line_splits}]
    foreach {all pin min_period} [regexp -all -inline -line \
            {^(\S+)\s+-?[0-9.]+\s+(-?[0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $text] {
        if {$pin eq "$prefix[get_full_name [lindex [get_property $clock sources] 0]]"} {
            fact min_period $min_period
        }
    }
    foreach row [pulse_rows] {
        lassign $row pin sense required
        if {[string equal -length [string length $prefix] $prefix $pin]} {
            fact pulse_width $sense $required
        }
    }
    foreach {check kind} {max_slew slew_limit max_capacitance cap_limit} {
        foreach row [limit_rows $check] {
            set pin [lindex $row 0]
            if {[string equal -length [string length $prefix] $prefix $pin]} {
                fact $kind [string range $pin [string length $prefix] end] [lindex $row 1]
            }
        }
    }
}
fact done
