# ---------------------------------------------------------------------------
# path_report.tcl  -  key path lines of one corner and mode
# ---------------------------------------------------------------------------

set corner [string toupper $::env(CORNER)]
set mode   $::env(MODE)
set tag    "[string tolower $corner]_$mode"

# ---------------------------------------------------------------------------
# Report lines
# ---------------------------------------------------------------------------

set report [open $::env(REPORT) w]

proc line {text} {
    puts $::report $text
    puts $text
}

proc figure {name value} {
    if {![string is integer -strict $value]} {
        set value [format %.1f $value]
    }
    line "FIGURE $name $value"
}

proc fail {text} {
    puts "FAIL: $::tag: $text"
    close $::report
    exit 1
}

# A section that cannot be given is written down in its place, and the
# session fails at its end
set gaps 0

# Margins of the grade in ps, judged at the end: setup at SS (SETUP_MARGIN_PS),
# the loops between the table copies at SS (LOOP_MARGIN_PS) and hold at FF
# (HOLD_MARGIN_PS). A slack under its margin fails the session.
foreach name {SETUP_MARGIN_PS LOOP_MARGIN_PS HOLD_MARGIN_PS} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        puts "FAIL: $tag: $name is not set"
        exit 1
    }
}
set misses 0

proc judge {what slack margin} {
    if {$slack >= $margin} {
        line [format "PASS %s: slack %.1f ps, margin %.1f ps" $what $slack $margin]
    } else {
        line [format "FAIL %s: slack %.1f ps, under the margin of %.1f ps" $what $slack $margin]
        incr ::misses
    }
}

proc gap {text} {
    return -code error -errorcode MISSING $text
}

proc section {script} {
    if {[catch {uplevel 1 $script} message options]} {
        if {[dict get $options -errorcode] ne "MISSING"} {
            return -options $options $message
        }
        incr ::gaps
        line "MISSING $message"
        puts "FAIL: $::tag: $message"
    }
}

proc number {text pattern what} {
    if {![regexp -line $pattern $text -> value]} {
        gap "no $what in the path report"
    }
    return $value
}

# Key lines of the worst path that report_checks finds
proc worst_path {title figure_name args} {
    with_output_to_variable text [list report_checks {*}$args -format full -digits 1 -group_path_count 1]
    if {[string match "*No paths found*" $text]} {
        gap "$title: no paths found"
    }
    set start    [number $text {^Startpoint: (.*)$} startpoint]
    set end      [number $text {^Endpoint: (.*)$} endpoint]
    set arrival  [number $text {^\s*(-?[0-9.]+)\s+data arrival time} "data arrival time"]
    set required [number $text {^\s*(-?[0-9.]+)\s+data required time} "data required time"]
    set slack    [number $text {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} slack]
    set data     [string range $text 0 [string first "data arrival time" $text]]
    set pins     [regexp -all -inline -line {[v^] (\S+) \(\S+\)$} $data]
    if {[llength $pins] < 4} {
        gap "$title: no pins in the path report"
    }
    line ""
    line "$title"
    line "  startpoint    $start"
    line "  endpoint      $end"
    line "  end pin       [lindex $pins end]"
    line "  arrival       $arrival ps"
    line "  required      $required ps"
    line "  slack         $slack ps"
    figure $figure_name $slack
    return $slack
}

# ---------------------------------------------------------------------------
# Layout, parasitics and constraints
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The flow leaves the scan enable free to repair the shift paths too. Here
# each mode holds it by its own case analysis, as sign-off does.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# The port budgets count from the mean arrival of the built tree. The
# constraints also carry the derates, the macros' own among them.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again
read_spef $::env(SPEF)

# Scan enable as the mode holds it
set held [dict get {func 0 shift 1} $mode]
with_output_to_variable text {report_constant [get_ports scan_enable]}
if {![regexp {case=(\d)} $text -> value] || $value != $held} {
    fail "scan_enable is not held at $held by case analysis"
}

# ---------------------------------------------------------------------------
# Clock coverage
# ---------------------------------------------------------------------------

set late [expr {$corner eq "SS"}]
set side [expr {$late ? "max" : "min"}]
set kind [expr {$late ? "setup" : "hold"}]

line "== $corner $mode: [file tail $::env(SDC)], [file tail $::env(SPEF)], scan_enable held at $held"
foreach chosen [array names ::clock_arrival::chosen] {
    line "  port budgets count from [lindex [split $chosen ,] 1]"
}

# Every register is rising-edge, so one without a rising clock at its clock
# pin is not timed in this mode.
section {
    set registers [all_registers -edge_triggered -clock_pins]
    set untimed   0
    foreach pin $registers {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr untimed
        }
    }
    line "  register clock pins without a rising clock: $untimed of [llength $registers]"
    figure registers_without_clock_$tag $untimed
    if {$untimed} {
        gap "$untimed register clock pins get no rising clock in $mode, so their paths are not timed"
    }
}

# ---------------------------------------------------------------------------
# Worst path of the mode
# ---------------------------------------------------------------------------

section {
    set worst [worst_path "Worst $kind path at $corner in $mode" ${kind}_slack_$tag -path_delay $side]
    if {$mode eq "func" && $corner eq "SS"} {
        judge "worst setup at SS in $mode" $worst $::env(SETUP_MARGIN_PS)
    } elseif {$corner eq "FF"} {
        judge "worst hold at FF in $mode" $worst $::env(HOLD_MARGIN_PS)
    }
}

# ---------------------------------------------------------------------------
# Port groups against their budgets
# ---------------------------------------------------------------------------

# Every group of the port budgets that the mode constrains
if {$mode eq "func"} {
    set groups {
        redirect_in  input  {redirect_*}
        resolve_in   input  {resolve_*}
        resolve_out  output {resolve_*}
        predict_in   input  {predict_*}
        predict_out  output {predict_*}
        reset_in     input  {rst_n}
    }
} else {
    set groups {
        scan_in      input  {scan_in*}
        scan_out     output {scan_out*}
    }
}

line ""
line "Port groups at $corner in $mode, $kind"
foreach {group direction pattern} $groups {
    section {
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $ports]} {
            gap "port group $group matches no port"
        }
        set ends [expr {$direction eq "input" ? "-from" : "-to"}]
        with_output_to_variable text [list report_checks $ends $ports -path_delay $side -format full -digits 1]
        if {[string match "*No paths found*" $text]} {
            gap "port group $group: no paths found"
        }
        set budget [number $text "^\\s*(-?\[0-9.\]+)\\s+.*$direction external delay" "$direction external delay"]
        set slack  [number $text {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} slack]
        set start  [lindex [number $text {^Startpoint: (.*)$} startpoint] 0]
        set end    [lindex [number $text {^Endpoint: (.*)$} endpoint] 0]
        line [format "  %-12s %-6s budget %7.1f ps  slack %7.1f ps  %s -> %s" \
            $group $direction [expr {abs($budget)}] $slack $start $end]
        figure port_${kind}_slack_${group}_$tag $slack
    }
}

# ---------------------------------------------------------------------------
# Loops between the table copies
# ---------------------------------------------------------------------------

# The loop budget of the specification (section 11): from one copy's macro
# clocks, through the read data, tag compare, vote and successor select, to
# the other copy's address mux and its macros' address and enable pins.
if {$late && $mode eq "func"} {
    set loop_pins {addr_in* ce_in we_in raddr_in* waddr_in* ren_in wen_in}
    foreach {name from to} {a_to_b u_copy_a u_copy_b b_to_a u_copy_b u_copy_a} {
        section {
            set starts [get_cells $from.*u_macro]
            set ends   {}
            foreach pin $loop_pins {
                lappend ends {*}[get_pins $to.*u_macro/$pin]
            }
            # Each copy holds half the build's macros and loop pins (MACRO_COUNT,
            # MACRO_LOOP_PINS, from the Makefile): 7 and 82 in the strips, 11
            # and 122 in the 256x32 derivative.
            set macros_per_copy [expr {$::env(MACRO_COUNT) / 2}]
            set pins_per_copy   [expr {$::env(MACRO_LOOP_PINS) / 2}]
            if {[llength $starts] != $macros_per_copy || [llength $ends] != $pins_per_copy} {
                gap "loop $name: [llength $starts] macros and [llength $ends] pins, expected $macros_per_copy and $pins_per_copy"
            }

            # Endpoints that the loop reaches, by pin
            with_output_to_variable text [list report_checks -from $starts -to $ends -path_delay max \
                -format end -group_path_count 200 -endpoint_path_count 1]
            set reached {}
            foreach {match pin} [regexp -all -inline -line {^\S+\.u_macro/([a-z_]+)(?:\[\d+\])? \(} $text] {
                dict incr reached $pin
            }
            if {![dict size $reached]} {
                gap "loop $name: no path from the macros of $from to those of $to"
            }
            set slack [worst_path "Loop $name at $corner: $from macros to the $to address and enable pins" \
                loop_${name}_slack_$tag -from $starts -to $ends -path_delay max]
            judge "loop $name at $corner" $slack $::env(LOOP_MARGIN_PS)
            line "  pins reached  [lsort -stride 2 $reached]"
        }
    }
}

# ---------------------------------------------------------------------------
# Clock latency and skew at the registers
# ---------------------------------------------------------------------------

# A register's latency is taken midway between its early and late arrival,
# as the port budgets take it. Macro clock pins are left out.
if {$mode eq "func"} {
    section {
        set macros    $::env(MACRO_SHAPES)
        set latencies {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[lsearch -exact $macros [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
                continue
            }
            set early  [get_property $pin arrival_min_rise]
            set latest [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $latest]
                    || abs($early) > 1e6 || abs($latest) > 1e6} {
                gap "clock latency: no clock arrives at [get_full_name $pin]"
            }
            lappend latencies [expr {($early + $latest) / 2.0}]
        }
        if {[llength $latencies] < 1000} {
            gap "clock latency: found [llength $latencies] register clock pins"
        }
        set latencies [lsort -real $latencies]
        set lowest    [lindex $latencies 0]
        set highest   [lindex $latencies end]
        set mean      [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        line ""
        line "Clock latency at $corner over [llength $latencies] register clock pins"
        line [format "  minimum       %.1f ps" $lowest]
        line [format "  mean          %.1f ps" $mean]
        line [format "  maximum       %.1f ps" $highest]
        line [format "  skew          %.1f ps" [expr {$highest - $lowest}]]
        figure clock_latency_min_$tag $lowest
        figure clock_latency_max_$tag $highest
        figure clock_skew_$tag [expr {$highest - $lowest}]
    }
}

close $report
if {$gaps || $misses} {
    puts "FAIL: $tag: $gaps sections missing, $misses slacks under their margins"
    exit 1
}
puts "path report: $corner $mode done"
