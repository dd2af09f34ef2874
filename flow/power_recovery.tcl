# ============================================================================
# power_recovery.tcl  -  threshold and size recovery on cells with slack
# ============================================================================

# Cells are tried one at a time, those with the most slack first: an SLVT
# cell goes to RVT or else LVT, an LVT cell to RVT, and with sizing on, each
# cell then goes down in drive strength while that holds. A change stays
# only while the cell and the drivers of its inputs keep the setup margin
# and the hold margin (or their hold slack before, if that was less). The
# drivers count because a smaller input load speeds up every other path
# through them. Cells on the loops between the table copies keep the loop
# margin for setup instead, since the loops have a budget of their own, and
# so do the cells on their nets, which also keep their size.
# Clock network cells, clock gates and held cells are left alone.

namespace eval ::recovery {
    variable dont_use  {}
    variable loop_ends {}
    variable loop_nets {}
    variable changed   {}
}

# Cell name parts: function, drive and flavour
proc ::recovery::parts {master} {
    if {![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive fraction suffix flavor]} {
        return {}
    }
    list $function $drive$fraction$suffix $flavor
}

# Same footprint: only the flavour differs
proc ::recovery::same_footprint {first second} {
    expr {[lrange [parts $first] 0 1] eq [lrange [parts $second] 0 1] && [parts $first] ne ""}
}

proc ::recovery::usable {master} {
    variable dont_use
    foreach pattern $dont_use {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    expr {[get_lib_cells -quiet */$master] ne ""}
}

# Pins whose slack a change of this cell can move
proc ::recovery::watched_pins {cell} {
    set pins [get_pins -quiet -of_objects $cell]
    foreach pin $pins {
        if {[get_property $pin direction] ne "input"} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            lappend pins $driver
        }
    }
    return $pins
}

# Worst setup and hold slack over a list of pins
proc ::recovery::slacks {pins} {
    set setup 1e30
    set hold 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
            set hold $slack
        }
    }
    list $setup $hold
}

# Smaller drives of the same function and flavour, largest first
proc ::recovery::smaller {master} {
    lassign [parts $master] function drive flavor
    set current [get_property [lindex [get_lib_cells */$master] 0] area]
    set options [dict create]
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavor] {
        set name [get_name $cell]
        if {[lindex [parts $name] 0] ne $function || ![usable $name]} continue
        set area [get_property $cell area]
        if {$area < $current} {
            dict set options $name $area
        }
    }
    set sorted {}
    foreach {name area} [lsort -real -decreasing -stride 2 -index 1 $options] {
        lappend sorted $name
    }
    return $sorted
}

# Cells between a macro output and a macro loop pin
proc ::recovery::loop_cells {} {
    set outputs {}
    set loop_pins {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                lappend outputs $name
            } elseif {[regexp {^(addr_in|ce_in|we_in|raddr_in|waddr_in|ren_in|wen_in)} [[$iterm getMTerm] getName]]} {
                lappend loop_pins $name
            }
        }
    }
    set ahead [dict create]
    foreach cell [get_fanout -flat -only_cells -from [get_pins $outputs]] {
        dict set ahead [get_full_name $cell] 1
    }
    set cells [dict create]
    foreach cell [get_fanin -flat -only_cells -to [get_pins $loop_pins]] {
        set name [get_full_name $cell]
        if {[dict exists $ahead $name]} {
            dict set cells $name 1
        }
    }
    set ::recovery::loop_ends [list $macros $loop_pins]

    # Nets on the loops: a cell on one keeps the loop margin and its size,
    # since a new size would route the loop net again
    variable loop_nets [dict create]
    foreach name [dict keys $cells] {
        foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
            foreach net [get_nets -quiet -of_objects $pin] {
                dict set loop_nets [get_full_name $net] 1
            }
        }
    }
    return $cells
}

proc ::recovery::on_loop_net {cell} {
    variable loop_nets
    foreach pin [get_pins -quiet -of_objects $cell] {
        # A pin on no net (an unused output) gives an object without a name
        foreach net [get_nets -quiet -of_objects $pin] {
            if {[catch {get_full_name $net} name]} continue
            if {[dict exists $loop_nets $name]} {
                return 1
            }
        }
    }
    return 0
}

proc ::recovery::on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# A change stays if the watched pins keep their margins and no slew or
# load limit breaks anew
proc ::recovery::holds {pins setup_margin hold_floor limits} {
    lassign [slacks $pins] setup hold
    expr {$setup >= $setup_margin && $hold >= $hold_floor
        && [sta::max_slew_violation_count] <= [lindex $limits 0]
        && [sta::max_capacitance_violation_count] <= [lindex $limits 1]}
}

# Cells that may change, with their worst setup slack, most slack first
proc ::recovery::candidates {flavors} {
    set list {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        lassign [parts $master] function drive flavor
        if {$function eq "" || [lsearch -exact $flavors $flavor] < 0} continue
        if {[$inst isDoNotTouch] || ![usable $master] || [on_clock_net $inst]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} continue
        set cell [get_cells -quiet [$inst getName]]
        if {$cell eq ""} continue
        lappend list [list $cell [lindex [slacks [get_pins -quiet -of_objects $cell]] 0]]
    }
    lsort -real -decreasing -index 1 $list
}

# First master of each changed cell
proc ::recovery::remember {cell master} {
    variable changed
    set name [get_full_name $cell]
    if {![dict exists $changed $name]} {
        dict set changed $name $master
    }
}

# The checks of one cell at a time miss some side effects, such as a smaller
# input load on a net that a port drives. Changed cells on the paths that
# end under the margins go back to their first master until none is left.
proc ::recovery::restore {setup_margin loop_margin} {
    variable changed
    variable loop_ends
    set restored 0
    for {set pass 0} {$pass < 20} {incr pass} {
        set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $setup_margin]
        lassign $loop_ends starts ends
        if {$starts ne "" && $ends ne ""} {
            lappend paths {*}[find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -from [get_cells $starts] -to [get_pins $ends] -slack_max $loop_margin]
        }
        set back 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $changed $name]} {
                    replace_cell $cell [dict get $changed $name]
                    dict unset changed $name
                    incr back
                }
            }
        }
        if {!$back} break
        incr restored $back
    }
    return $restored
}

# ============================================================================
# Recovery
# ============================================================================

# recover SETUP_MARGIN LOOP_MARGIN HOLD_MARGIN SIZING: the counts of changes.
# Thresholds come first over all cells, since leakage is most of the gain;
# sizing then takes what slack is left.
proc ::recovery::recover {setup_margin loop_margin hold_margin sizing} {
    variable dont_use
    set dont_use $::env(DONT_USE_CELLS)
    set loops [loop_cells]
    set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set counts [dict create threshold 0 size 0 tried 0]
    variable changed
    set changed [dict create]

    # Thresholds
    foreach candidate [candidates {SL L}] {
        lassign $candidate cell slack
        set margin [expr {[on_loop_net $cell] ? $loop_margin : $setup_margin}]
        if {$slack < $margin} continue
        dict incr counts tried

        set pins [watched_pins $cell]
        set hold_floor [expr {min($hold_margin, [lindex [slacks $pins] 1])}]
        set master [get_property $cell ref_name]
        lassign [parts $master] function drive flavor
        set options [list ${function}x${drive}_ASAP7_75t_R]
        if {$flavor eq "SL"} {
            lappend options ${function}x${drive}_ASAP7_75t_L
        }
        foreach option $options {
            if {![usable $option]} continue
            replace_cell $cell $option
            if {[holds $pins $margin $hold_floor $limits]} {
                dict incr counts threshold
                remember $cell $master
                break
            }
            replace_cell $cell $master
        }
    }

    # Sizes
    if {!$sizing} {
        dict set counts restored [restore $setup_margin $loop_margin]
        return $counts
    }
    foreach candidate [candidates {SL L R}] {
        lassign $candidate cell slack
        if {[on_loop_net $cell]} continue
        set margin $setup_margin
        if {$slack < $margin} continue
        dict incr counts tried

        set pins [watched_pins $cell]
        set hold_floor [expr {min($hold_margin, [lindex [slacks $pins] 1])}]
        set master [get_property $cell ref_name]
        set sized 0
        foreach option [smaller $master] {
            replace_cell $cell $option
            if {![holds $pins $margin $hold_floor $limits]} {
                replace_cell $cell $master
                break
            }
            remember $cell $master
            set sized 1
            set master $option
        }
        dict incr counts size $sized
    }
    dict set counts restored [restore $setup_margin $loop_margin]
    return $counts
}
