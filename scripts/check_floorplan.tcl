# ============================================================================
# check_floorplan.tcl  -  placed layout against the floorplan and scan targets
# ============================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failed 0

proc um {value} {
    expr {double($value) / $::dbu}
}

# One line a check; a failure is counted and the run ends in failure
proc verdict {name ok detail} {
    puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failed
    }
}

# ============================================================================
# Targets
# ============================================================================

set target_utilization 52.0
set die_area_limit     27100.0
set placed_limit       70.0
set channel_width      {7.5 8.6}
set chain_count        8
set signal_layers      {M2 M7}
set supply_pin_layer   M9

# FLOORPLAN_SHAPE is strip (the 4:1 strip with one row of 14 macros), 2to1
# (the derivative with a table row and a bank row) or 256x32 (the strip's
# derivative with one row of 22 macros on 256x32 table macros)
set shape [expr {[info exists ::env(FLOORPLAN_SHAPE)] ? $::env(FLOORPLAN_SHAPE) : ""}]
switch -- $shape {
    strip {
        set target_aspect   4.0
        set macro_row_width 240.0
        set channel_count   7
        set channel_title   "seven pin channels"
    }
    256x32 {
        # Eight table channels of about 5 um between the 256x32 macros, and
        # the three channels between counter banks at the strip's 8 um
        # (Specification, section 16)
        set target_aspect   4.0
        set macro_row_width 248.0
        set channel_count   11
        set channel_title   "eleven pin channels"
        set table_channel_width {4.5 5.6}
    }
    2to1 {
        set target_aspect   2.0
        set channel_count   4
        set channel_title   "four pin channels"
        # The flow leaves 2.16 um between the rows, which the 48 nm macro
        # grid may round up; under 0.1 um the macros' M4 obstructions clash.
        set bank_row_gap    {0.1 2.5}
        set corridor_width  {10.0 14.0}
    }
    default {
        verdict "floorplan shape" 0 "\"$shape\" is neither strip, 2to1 nor 256x32"
        puts "floorplan check: FAIL, $failed checks"
        exit 1
    }
}

# ============================================================================
# Flow settings
# ============================================================================

# CONFIG lists the settings files in the order the flow reads them, so a
# later file overrides an earlier one. An include is not followed.
set settings {}
foreach file $::env(CONFIG) {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}

proc setting {name} {
    expr {[dict exists $::settings $name] ? [dict get $::settings $name] : "(unset)"}
}

verdict "routing layers setting" \
    [expr {[setting MIN_ROUTING_LAYER] eq [lindex $signal_layers 0]
        && [setting MAX_ROUTING_LAYER] eq [lindex $signal_layers 1]}] \
    "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
verdict "utilization setting" [expr {[setting FLOORPLAN_UTILIZATION] == $target_utilization}] \
    "[setting FLOORPLAN_UTILIZATION]%"
verdict "aspect setting" [expr {[setting FLOORPLAN_ASPECT] == $target_aspect}] \
    "[setting FLOORPLAN_ASPECT]:1"
verdict "scan chain setting" [expr {[setting SCAN_CHAINS] == $chain_count}] \
    "[setting SCAN_CHAINS] chains"

# ============================================================================
# Outline and utilization
# ============================================================================

# The aspect holds for the die, which the abstract and the parent see, and
# the core is the die less the same margin on every side.
set die_width   [um [expr {[$die xMax] - [$die xMin]}]]
set die_height  [um [expr {[$die yMax] - [$die yMin]}]]
set die_aspect  [expr {$die_width / $die_height}]
verdict "die aspect" [expr {abs($die_aspect - $target_aspect) <= 0.01 * $target_aspect}] \
    [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $die_aspect]
verdict "die area" [expr {$die_width * $die_height <= $die_area_limit}] \
    [format "%.1f um2, at most %.0f" [expr {$die_width * $die_height}] $die_area_limit]

set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set core_area   [expr {$core_width * $core_height}]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margin [setting FLOORPLAN_MARGIN]
set margin_ok [string is double -strict $margin]
foreach side $margins {
    if {!$margin_ok || abs($side - $margin) > 0.001} {
        set margin_ok 0
    }
}
verdict "core inside the die margin" $margin_ok "margins $margins um"

if {[llength [$block getRows]]} {
    set site [[lindex [$block getRows] 0] getSite]
    set grid_ok [expr {abs($core_width / [um [$site getWidth]] - round($core_width / [um [$site getWidth]])) < 1e-6
        && abs($core_height / [um [$site getHeight]] - round($core_height / [um [$site getHeight]])) < 1e-6}]
    verdict "core on the site and row grid" $grid_ok \
        [format "%.3f x %.3f um, site %.3f x %.3f um" $core_width $core_height [um [$site getWidth]] [um [$site getHeight]]]
} else {
    verdict "core on the site and row grid" 0 "no rows"
}

set outline {}
set channel [open $::env(OUTLINE)]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 2} {
        dict set outline {*}$line
    }
}
close $channel
set recorded_ok [expr {[dict exists $outline utilization_pct]
    && [dict exists $outline core_width_um] && [dict exists $outline core_height_um]}]
if {$recorded_ok} {
    set recorded_ok [expr {abs([dict get $outline core_width_um] - $core_width) < 0.01
        && abs([dict get $outline core_height_um] - $core_height) < 0.01
        && abs([dict get $outline utilization_pct] - $target_utilization) < 1.0}]
}
verdict "starting utilization" $recorded_ok \
    "[expr {[dict exists $outline utilization_pct] ? [dict get $outline utilization_pct] : "?"}]% of the recorded core"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict "placed utilization" [expr {$placed <= $placed_limit}] \
    [format "%.1f%% (cells %.0f, macros %.0f um2)" $placed $cell_area $macro_area]

# ============================================================================
# Macro rows
# ============================================================================

# The strip and the 2:1 derivative hold 8 table macros of 256x64, the
# 256x32 derivative 16 of 256x32; each holds six counter banks of 64x64 and
# no macro of any other shape.
if {$shape eq "256x32"} {
    set table_master fakeram7_256x32
    set table_count  16
} else {
    set table_master fakeram_256x64
    set table_count  8
}
set counts [dict create $table_master 0 fakeregfile_64x64 0]
set others {}
set row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $counts $name]} {
        dict incr counts $name
    } else {
        lappend others "[$inst getName] ($name)"
    }
    set box [$inst getBBox]
    lappend row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient] [$inst getName] $name]
}
set row [lsort -integer -index 0 $row]
verdict "macro set" [expr {[dict get $counts $table_master] == $table_count
    && [dict get $counts fakeregfile_64x64] == 6 && ![llength $others]}] \
    "[dict get $counts $table_master] x $table_master, [dict get $counts fakeregfile_64x64] x 64x64, others: [llength $others] [lrange $others 0 2]"

set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]

# Copy and role of a macro, as a.way0_half0, a.way0_half0.word1 (256x32) or
# b.bank2
proc role_of {name} {
    if {[regexp {u_copy_([ab])[./].*(way[01]_half[01])[./](word[01])[./]u_macro$} $name -> copy table word]} {
        return $copy.$table.$word
    }
    if {[regexp {u_copy_([ab])[./].*(way[01]_half[01]|bank[012])[./]u_macro$} $name -> copy role]} {
        return $copy.$role
    }
    return ""
}

# Order and orientation of a row against {copy role orient ...}
proc row_order {macros expected} {
    set ok [expr {[llength $macros] * 3 == [llength $expected]}]
    set listed {}
    foreach macro $macros {copy role orient} $expected {
        lappend listed [lindex $macro 4]
        if {[role_of [lindex $macro 5]] ne "$copy.$role" || [lindex $macro 4] ne $orient} {
            set ok 0
        }
    }
    list $ok [join $listed " "]
}

if {$shape eq "strip"} {
    set flush 1
    foreach macro $row {
        if {[um [expr {[$core yMax] - [lindex $macro 3]}]] > 0.05} {
            set flush 0
        }
    }
    verdict "row on the north core edge" [expr {$flush && [llength $row]}] "tops within 50 nm of the core edge"

    # Reading west to east: east-facing (MY) and west-facing (R0) macros
    # alternate, ways of one half face each other, then the banks.
    set expected {
        a way0_half0 MY  a way1_half0 R0  a way0_half1 MY  a way1_half1 R0
        a bank0      MY  a bank1      R0  a bank2      MY  b bank2      R0
        b bank1      MY  b bank0      R0  b way1_half1 MY  b way0_half1 R0
        b way1_half0 MY  b way0_half0 R0
    }
    set order_ok [expr {[llength $row] == 14}]
    set listed {}
    foreach macro $row {copy role orient} $expected {
        set name [lindex $macro 5]
        lappend listed [lindex $macro 4]
        if {![regexp "u_copy_${copy}\[./\].*${role}\[./\]u_macro\$" $name] || [lindex $macro 4] ne $orient} {
            set order_ok 0
        }
    }
    verdict "macro order and orientation" $order_ok [join $listed " "]

    set mirror_ok [expr {[llength $row] == 14}]
    for {set index 0} {$index < 7 && $mirror_ok} {incr index} {
        set west [lindex $row $index]
        set east [lindex $row end-$index]
        if {abs([um [expr {($centre - [lindex $west 0]) - ([lindex $east 1] - $centre)}]]) > 0.5} {
            set mirror_ok 0
        }
    }
    verdict "copies mirrored about the centre" $mirror_ok "within 0.5 um"

    if {[llength $row]} {
        set width [um [expr {[lindex $row end 1] - [lindex $row 0 0]}]]
        verdict "row width" [expr {abs($width - $macro_row_width) < 5}] [format "%.2f um" $width]
    }
} elseif {$shape eq "256x32"} {
    set flush 1
    foreach macro $row {
        if {[um [expr {[$core yMax] - [lindex $macro 3]}]] > 0.05} {
            set flush 0
        }
    }
    verdict "row on the north core edge" [expr {$flush && [llength $row]}] "tops within 50 nm of the core edge"

    # Reading west to east: east-facing (MY) and west-facing (R0) macros
    # alternate. The table pairs of copy A follow the setting MACRO_FACING:
    # the two words of one wrapper (words) or the same word of both ways of
    # one index half (ways); then the banks, and copy B mirrored.
    switch -- [setting MACRO_FACING] {
        words {
            set tables_a {
                a way0_half0.word0 MY  a way0_half0.word1 R0  a way1_half0.word0 MY  a way1_half0.word1 R0
                a way0_half1.word0 MY  a way0_half1.word1 R0  a way1_half1.word0 MY  a way1_half1.word1 R0
            }
        }
        ways {
            set tables_a {
                a way0_half0.word0 MY  a way1_half0.word0 R0  a way0_half0.word1 MY  a way1_half0.word1 R0
                a way0_half1.word0 MY  a way1_half1.word0 R0  a way0_half1.word1 MY  a way1_half1.word1 R0
            }
        }
        default {
            set tables_a {}
        }
    }
    set expected [concat $tables_a {a bank0 MY  a bank1 R0  a bank2 MY}]
    set mirrored {}
    foreach {copy role orient} $expected {
        set mirrored [linsert $mirrored 0 b $role [expr {$orient eq "MY" ? "R0" : "MY"}]]
    }
    lassign [row_order $row [concat $expected $mirrored]] ok listed
    verdict "macro order and orientation" [expr {$ok && [llength $tables_a]}] \
        "facing [setting MACRO_FACING]: $listed"

    set mirror_ok [expr {[llength $row] == 22}]
    for {set index 0} {$index < 11 && $mirror_ok} {incr index} {
        set west [lindex $row $index]
        set east [lindex $row end-$index]
        if {abs([um [expr {($centre - [lindex $west 0]) - ([lindex $east 1] - $centre)}]]) > 0.5} {
            set mirror_ok 0
        }
    }
    verdict "copies mirrored about the centre" $mirror_ok "within 0.5 um"

    if {[llength $row]} {
        set width [um [expr {[lindex $row end 1] - [lindex $row 0 0]}]]
        verdict "row width" [expr {abs($width - $macro_row_width) < 5}] [format "%.2f um" $width]
    }
} else {
    set tables {}
    set banks  {}
    foreach macro $row {
        if {[lindex $macro 6] eq "fakeram_256x64"} {
            lappend tables $macro
        } elseif {[lindex $macro 6] eq "fakeregfile_64x64"} {
            lappend banks $macro
        }
    }

    set flush [expr {[llength $tables] == 8}]
    foreach macro $tables {
        if {[um [expr {[$core yMax] - [lindex $macro 3]}]] > 0.05} {
            set flush 0
        }
    }
    verdict "tables on the north core edge" $flush "tops within 50 nm of the core edge"

    # Reading west to east, as in the strip: the ways of one half face each
    # other, copy B mirrors copy A, and each bank stands under the table
    # whose channel it shares.
    set table_order {
        a way0_half0 MY  a way1_half0 R0  a way0_half1 MY  a way1_half1 R0
        b way1_half1 MY  b way0_half1 R0  b way1_half0 MY  b way0_half0 R0
    }
    set bank_order {
        a bank0 MY  a bank1 R0  a bank2 MY  b bank2 R0  b bank1 MY  b bank0 R0
    }
    set table_of {bank0 way0_half0 bank1 way1_half0 bank2 way0_half1}

    lassign [row_order $tables $table_order] ok listed
    verdict "table order and orientation" $ok $listed
    lassign [row_order $banks $bank_order] ok listed
    verdict "bank order and orientation" $ok $listed

    set by_role {}
    foreach macro $tables {
        dict set by_role [role_of [lindex $macro 5]] $macro
    }
    set under_faults  {}
    set facing_faults {}
    set row_gaps      {}
    set bank_tops     {}
    foreach macro $banks {
        lassign $macro x0 x1 y0 y1 orient name
        lappend bank_tops $y1
        if {![regexp {^([ab])\.(bank[012])$} [role_of $name] -> copy role]} {
            lappend under_faults "$name has no bank role"
            continue
        }
        set above $copy.[dict get $table_of $role]
        if {![dict exists $by_role $above]} {
            lappend under_faults "no table $above over $copy.$role"
            continue
        }
        lassign [dict get $by_role $above] table_x0 table_x1 table_y0 table_y1 table_orient
        set gap [um [expr {$table_y0 - $y1}]]
        lappend row_gaps [format "%.2f" $gap]
        if {$gap < [lindex $bank_row_gap 0] || $gap > [lindex $bank_row_gap 1]
            || [um [expr {$table_x0 - $x0}]] > 0.05 || [um [expr {$x1 - $table_x1}]] > 0.05} {
            lappend under_faults "$copy.$role not under $above"
        }

        # The pins are on the east side of an MY macro and the west side of
        # an R0 one.
        set offset [expr {$orient eq "MY" ? $x1 - $table_x1 : $x0 - $table_x0}]
        if {$orient ne $table_orient || abs([um $offset]) > 0.05} {
            lappend facing_faults [format "%s %s %.2f um off %s %s" $copy.$role $orient [um $offset] $above $table_orient]
        }
    }
    if {[llength $bank_tops] && [um [expr {[tcl::mathfunc::max {*}$bank_tops] - [tcl::mathfunc::min {*}$bank_tops]}]] > 0.05} {
        lappend under_faults "bank tops out of line"
    }
    verdict "banks under their tables" [expr {[llength $banks] == 6 && ![llength $under_faults]}] \
        "row gaps [lsort -unique $row_gaps] um [lrange $under_faults 0 2]"
    verdict "banks facing the channels" [expr {[llength $banks] == 6 && ![llength $facing_faults]}] \
        "[expr {[llength $banks] - [llength $facing_faults]}] of [llength $banks] flush with their table's channel side [lrange $facing_faults 0 2]"

    set mirror_ok [expr {[llength $tables] == 8 && [llength $banks] == 6}]
    foreach macros [list $tables $banks] {
        for {set index 0} {$index < [llength $macros] / 2 && $mirror_ok} {incr index} {
            set west [lindex $macros $index]
            set east [lindex $macros end-$index]
            if {abs([um [expr {($centre - [lindex $west 0]) - ([lindex $east 1] - $centre)}]]) > 0.5
                || abs([um [expr {[lindex $west 2] - [lindex $east 2]}]]) > 0.5} {
                set mirror_ok 0
            }
        }
    }
    verdict "copies mirrored about the centre" $mirror_ok "within 0.5 um"
}

# ============================================================================
# Pin channels
# ============================================================================

set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A channel of the derivative runs between two tables from the foot of the
# bank row to the core top.
set gaps {}
if {$shape in {strip 256x32}} {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        if {[lindex $left 4] eq "MY" && [lindex $right 4] eq "R0"} {
            lappend gaps [list [lindex $left 1] [lindex $right 0] \
                [expr {max([lindex $left 2], [lindex $right 2])}] [lindex $left 3] \
                [expr {[lindex $left 6] eq "fakeregfile_64x64" || [lindex $right 6] eq "fakeregfile_64x64"}]]
        }
    }
} else {
    set foot [$core yMax]
    foreach macro $row {
        set foot [expr {min($foot, [lindex $macro 2])}]
    }
    foreach left [lrange $tables 0 end-1] right [lrange $tables 1 end] {
        if {[lindex $left 4] eq "MY" && [lindex $right 4] eq "R0"} {
            lappend gaps [list [lindex $left 1] [lindex $right 0] $foot [$core yMax]]
        }
    }
}
set widths {}
set kept 0
foreach gap $gaps {
    lassign $gap x0 x1 y0 y1
    lappend widths [format "%.2f" [um [expr {$x1 - $x0}]]]
    foreach box $blockages {
        if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1 && [lindex $box 1] <= $y0 && [lindex $box 3] >= $y1} {
            incr kept
            break
        }
    }
}
set widths_ok [expr {[llength $gaps] == $channel_count}]
foreach width $widths gap $gaps {
    # In the 256x32 derivative a channel between two table macros has the
    # table channels' width, one beside a counter bank the strip's.
    set range $channel_width
    if {$shape eq "256x32" && ![lindex $gap 4]} {
        set range $table_channel_width
    }
    if {$width < [lindex $range 0] || $width > [lindex $range 1]} {
        set widths_ok 0
    }
}
verdict $channel_title $widths_ok "widths $widths um"
verdict "channel keep-outs" [expr {$kept == [llength $gaps] && [llength $gaps]}] "$kept of [llength $gaps] channels blocked"

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach gap $gaps {
        lassign $gap x0 x1 y0 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
        }
    }
}
verdict "channels free of cells" [expr {$intruders == 0}] "$intruders cells inside"

# ============================================================================
# Corridor between the copies
# ============================================================================

# The derivative's repeaters of the inputs that cross the macro rows stand
# in the corridor, so no hard blockage may close it anywhere from the north
# core edge down to the foot of the bank row.
if {$shape eq "2to1"} {
    set inner_a {}
    set inner_b {}
    foreach macro $row {
        if {[string match a.* [role_of [lindex $macro 5]]]} {
            lappend inner_a [lindex $macro 1]
        } elseif {[string match b.* [role_of [lindex $macro 5]]]} {
            lappend inner_b [lindex $macro 0]
        }
    }
    if {[llength $inner_a] && [llength $inner_b]} {
        set x0 [tcl::mathfunc::max {*}$inner_a]
        set x1 [tcl::mathfunc::min {*}$inner_b]
        set width [um [expr {$x1 - $x0}]]
        verdict "corridor between the copies" \
            [expr {$width >= [lindex $corridor_width 0] && $width <= [lindex $corridor_width 1]}] \
            [format "%.2f um, %.3f to %.3f um" $width [um $x0] [um $x1]]

        set closing 0
        foreach box $blockages {
            if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < [$core yMax] && [lindex $box 3] > $foot} {
                incr closing
            }
        }
        verdict "corridor open" [expr {$x1 > $x0 && $closing == 0}] \
            [format "%d hard blockages from the north core edge down to %.3f um" $closing [um $foot]]
    } else {
        verdict "corridor between the copies" 0 "no macros of copy A or copy B"
        verdict "corridor open" 0 "no corridor"
    }
}

# ============================================================================
# Pins
# ============================================================================

# Edge of a pin from its shapes
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}

set sides {
    redirect_*    top
    resolve_*     top
    predict_*     bottom
    clk           left
    rst_n         left
    scan_enable   left
    scan_in*      left
    scan_out*     right
}
set misplaced {}
set layer_faults {}
set unplaced 0
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [[$bterm getNet] getSigType]
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {![llength $layers]} {
        incr unplaced
        continue
    }
    if {$type in {POWER GROUND}} {
        if {[lsort -unique $layers] ne $supply_pin_layer} {
            lappend layer_faults "$name on [lsort -unique $layers]"
        }
        continue
    }
    foreach layer [lsort -unique $layers] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level > [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]} {
            lappend layer_faults "$name on $layer"
        }
    }
    set side [edge_of $bterm]
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            if {$side ne $wanted} {
                lappend misplaced "$name on $side"
            } elseif {$name in {clk rst_n} && abs([um [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 - $middle}]]) > 5} {
                lappend misplaced "$name away from the middle of the west edge"
            }
            break
        }
    }
}
verdict "pin sides" [expr {![llength $misplaced] && !$unplaced}] \
    "[llength $misplaced] misplaced, $unplaced unplaced [lrange $misplaced 0 4]"
verdict "pin layers" [expr {![llength $layer_faults]}] \
    "signals up to [lindex $signal_layers 1], supplies on $supply_pin_layer [lrange $layer_faults 0 4]"

# ============================================================================
# Wires on M8 and M9
# ============================================================================

set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high_layers [$layer getName]
    }
}

set high_supply 0
set high_signals 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $high_layers} {
                if {$supply} { incr high_supply } else { incr high_signals }
            }
        }
    }
}

# Routed signal wires are read from the NETS section of the DEF itself
set channel [open $::env(LAYOUT_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*NETS\s+\d+} $line]} {
        set in_nets 1
    } elseif {[regexp {^\s*END\s+NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach layer $high_layers {
            if {[regexp "(ROUTED|NEW|FIXED|COVER)\\s+$layer\\s" $line]} {
                incr high_signals
            }
        }
    }
}
close $channel
verdict "M8 and M9 carry supplies only" [expr {$high_signals == 0 && $high_supply > 0}] \
    "$high_supply supply shapes, $high_signals signal wires above [lindex $signal_layers 1]"

# ============================================================================
# Scan chains
# ============================================================================

# Cells that pass one signal on: buffers and inverters of the repairs
proc passes_on {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

# The next scan input or output port behind a net, through buffers alone
proc next_links {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[passes_on $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

set scan_flops 0
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan_flops
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        }
    } elseif {[regexp {^DFF} $name]} {
        incr plain_flops
    }
}

set visited [dict create]
set lengths {}
set own_lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set own 0
    while 1 {
        set links [next_links $net]
        if {[llength $links] != 1} {
            lappend chain_faults "chain $chain forks or ends after $length flops ([llength $links] links)"
            break
        }
        lassign [lindex $links 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $target"
            }
            break
        }
        if {[dict exists $visited [$target getId]]} {
            lappend chain_faults "chain $chain meets [$target getName] twice"
            break
        }
        dict set visited [$target getId] $chain
        incr length
        if {![string match spare_* [$target getName]]} {
            incr own
        }
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$target getName]"
            break
        }
    }
    lappend lengths $length
    lappend own_lengths $own
}
set stitched [dict size $visited]
verdict "scan chains" [expr {![llength $chain_faults] && [llength $lengths] == $chain_count}] \
    "[llength $lengths] chains of $lengths flops [lrange $chain_faults 0 2]"
verdict "every flop on a chain" [expr {$stitched == $scan_flops && $plain_flops == 0 && $scan_flops > 0}] \
    "$stitched of $scan_flops scan flops ($spare_flops of them spare), $plain_flops plain flops"
# The spare flops join the chain of their nearest flop after the stitch, so
# the balance counts the design's own flops; the restitch behind the clock
# tree balances every flop, the spare ones with them.
if {[llength $own_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$own_lengths] - [tcl::mathfunc::min {*}$own_lengths]}]
    set whole  [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict "chains balanced" [expr {$spread <= 1}] \
        "own flops' lengths differ by $spread ($whole with the $spare_flops spare flops)"
}

# Scan enable: a buffer tree from the port to every SE pin
set enable_nets {}
set widest 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
        dict incr enable_nets NULL
        continue
    }
    dict incr enable_nets [$net getId]
}
set rooted 0
set open [expr {[dict exists $enable_nets NULL] ? [dict get $enable_nets NULL] : 0}]
dict for {id count} $enable_nets {
    if {$id eq "NULL"} continue
    set widest [expr {max($widest, $count)}]
    set net [odb::dbNet_getNet $block $id]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[$block findBTerm scan_enable] ne "NULL" && [[$block findBTerm scan_enable] getNet] eq $net} {
            incr rooted $count
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![passes_on [$driver getMaster]]} break
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}
verdict "scan enable tree" [expr {$scan_flops > 0 && $rooted == $scan_flops && !$open && $widest <= 64}] \
    "$rooted of $scan_flops SE pins behind scan_enable, at most $widest on one net"

# ============================================================================
# Verdict
# ============================================================================

if {$failed} {
    puts "floorplan check: FAIL, $failed checks"
    exit 1
}
puts "floorplan check: PASS"
