# ============================================================================
# place_reports.tcl  -  placed timing, loops, density and port distances
# ============================================================================

source $::env(FLOW_DIR)/place_checks.tcl

set out   $::env(WORK_HOME)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Timing at SS
# ============================================================================

set report $out/place_timing.txt
file delete $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report

# ============================================================================
# Table loops
# ============================================================================

# Each loop runs from one copy's macro read clocks to the other copy's
# address and enable pins.
proc macro_pins {copy names} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp "^u_copy_${copy}\[./\]" [$inst getName]]} continue
        foreach name $names {
            foreach pin [get_pins -quiet "[$inst getName]/$name"] {
                lappend pins $pin
            }
        }
    }
    return $pins
}

set report $out/loops.txt
file delete $report
foreach {from to} {a b b a} {
    set clocks [macro_pins $from {clk rclk}]
    set inputs [macro_pins $to {addr_in* ce_in raddr_in* ren_in}]
    set channel [open $report a]
    puts $channel "Loop: u_copy_$from macro read clocks to u_copy_$to macro address and enable pins"
    close $channel
    report_checks -from $clocks -to $inputs -path_delay max -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $report
}

# ============================================================================
# Density and units by region
# ============================================================================

# Regions across the strip: the two ends beside the macro row, the bands
# under each copy's table macros, and the centre under the counter banks.
set core [$block getCoreArea]
set row_left  [$core xMax]
set row_right [$core xMin]
set banks_left  [$core xMax]
set banks_right [$core xMin]
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_left  [expr {min($row_left, [$box xMin])}]
    set row_right [expr {max($row_right, [$box xMax])}]
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        set banks_left  [expr {min($banks_left, [$box xMin])}]
        set banks_right [expr {max($banks_right, [$box xMax])}]
    }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set regions [list \
    "west end"  [$core xMin]  $row_left \
    "west band" $row_left     $banks_left \
    "centre"    $banks_left   $banks_right \
    "east band" $banks_right  $row_right \
    "east end"  $row_right    [$core xMax]]

set lines {}
foreach {name left right} $regions {
    set free [expr {double($right - $left) * ([$core yMax] - [$core yMin])}]
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        set overlap [expr {max(0, min($x1, $right) - max($x0, $left))}]
        set free [expr {$free - double($overlap) * ($y1 - $y0)}]
    }
    set area 0.0
    set units {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre < $left || $centre >= $right} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set path [$inst getName]
        if {[string match spare_* $path]} {
            dict incr units (spare)
        } else {
            dict incr units [expr {[regexp {^(u_\w+)[./]} $path -> unit] ? $unit : "(other)"}]
        }
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $units]
    set top {}
    foreach {unit count} [lrange $ranked 0 7] {
        lappend top "$unit $count"
    }
    lappend lines [format "%-10s %7.1f to %7.1f um  cells %8.0f um2  free %8.0f um2  density %5.1f%%  %s" \
        $name [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
        [expr {$area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] \
        [expr {$free > 0 ? 100 * $area / $free : 0}] [join $top ", "]]
}

# ============================================================================
# Ports and the registers behind them
# ============================================================================

# For each port group: how far each pin lies, across the edge, from the
# centre of the registers that it first reaches or that drive it, and the
# longest straight distance from a pin to one of those registers.
proc register_centres {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set centres {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set inst [[ord::get_db_block] findInst [file dirname [get_full_name $pin]]]
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
    }
    return $centres
}

set groups {}
set longest {0 "" ""}
foreach port [get_ports -filter "direction != inout"] {
    set name [get_full_name $port]
    set pins [[$block findBTerm $name] getBPins]
    if {$name eq "clk" || ![llength $pins]} continue
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set centres [register_centres $port]
    if {![llength $centres]} continue

    set sum 0.0
    set far 0
    foreach centre $centres {
        lassign $centre register_x register_y register
        set sum [expr {$sum + $register_x}]
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$distance > $far} {
            set far $distance
        }
        if {$distance > [lindex $longest 0]} {
            set longest [list $distance $name $register]
        }
    }
    regsub {\[\d+\]$} $name {} group
    dict lappend groups $group [list [expr {abs($sum / [llength $centres] - $x)}] $far]
}

set rows [list [format "%-26s %5s %12s %12s %12s" ports count mean_dx_um max_dx_um farthest_um]]
dict for {group values} $groups {
    set offsets [lmap value $values {lindex $value 0}]
    set distances [lmap value $values {lindex $value 1}]
    lappend rows [format "%-26s %5d %12.1f %12.1f %12.1f" $group [llength $values] \
        [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets] / $dbu}] \
        [expr {[tcl::mathfunc::max {*}$offsets] / $dbu}] \
        [expr {double([tcl::mathfunc::max {*}$distances]) / $dbu}]]
}
lappend rows [format "longest: %s to %s, %.1f um" [lindex $longest 1] [lindex $longest 2] \
    [expr {double([lindex $longest 0]) / $dbu}]]

set channel [open $out/pins.txt w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]

# ============================================================================
# Threshold share
# ============================================================================

# Spare cells are counted apart, by name, and stay out of the shares
set flavors {L 0 R 0 SL 0}
set spares  {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} continue
    if {[string match spare_* [$inst getName]]} {
        dict incr spares $flavor
    } else {
        dict incr flavors $flavor
    }
}
set cells [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL]}]
foreach flavor {L R SL} {
    lappend lines [format "vt_%-3s %8d cells  %5.1f%%" $flavor [dict get $flavors $flavor] \
        [expr {100.0 * [dict get $flavors $flavor] / max($cells, 1)}]]
}
lappend lines [format "spare  %8d cells  (L %d, R %d, SL %d)" \
    [expr {[dict get $spares L] + [dict get $spares R] + [dict get $spares SL]}] \
    [dict get $spares L] [dict get $spares R] [dict get $spares SL]]

set channel [open $out/density.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
