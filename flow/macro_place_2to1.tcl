# ============================================================================
# macro_place_2to1.tcl  -  two macro rows along the north core edge
# ============================================================================

# The 2:1 derivative (Specification, section 15.3). The eight table macros
# stand in one row along the north core edge, copy A's four to the west and
# copy B's four to the east as mirror images; the two ways of an index half
# face each other across a pin channel. The six counter banks stand in a
# second row directly under the tables, each copy's three under its own
# tables, facing the same channels, so that every channel runs down through
# both rows to the logic band. A corridor of MACRO_CORRIDOR_WIDTH um between
# the copies stays open to cells from the north edge down to the band.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_copy_([ab])[./]u_table[./](way[01]_half[01])[./]u_macro$} $name -> copy role]
        || [regexp {u_copy_([ab])[./]u_counters[./](bank[012])[./]u_macro$} $name -> copy role]} {
        dict set macros $copy.$role $inst
    } else {
        error "macro rows: $name has no place in the rows"
    }
}
if {[dict size $macros] != 14} {
    error "macro rows: found [dict size $macros] macros, not 14"
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}
proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Macros sit on the 0.048 um grid of the M4 tracks and the M5 pitch, which
# also puts their pins on track. Back to back, their M4 obstructions count
# as wide metal and need 72 nm; the grid rounds the gap up.
set grid      0.048
set clearance 0.1
set channel   $::env(MACRO_CHANNEL_WIDTH)
set corridor  $::env(MACRO_CORRIDOR_WIDTH)
set row_gap   $::env(MACRO_ROW_GAP)

# ----------------------------------------------------------------------------
# Table row of copy A, from the west end inwards
# ----------------------------------------------------------------------------

# Pins are on the left edge: a macro flipped about Y (MY) faces east and one
# at R0 faces west.
set order_a {
    way0_half0 MY   way1_half0 R0
    way0_half1 MY   way1_half1 R0
}
set x 0.0
set facing 0
set tables {}
foreach {role orient} $order_a {
    lassign [size_of [dict get $macros a.$role]] width height
    if {$orient eq "R0" && $facing} {
        set x [expr {$x + $channel}]
    } elseif {$x > 0} {
        set x [expr {$x + $clearance}]
    }
    set x [snap_up $x $grid]
    dict set tables $role [list $orient $x $width $height]
    set x [expr {$x + $width}]
    set facing [expr {$orient eq "MY"}]
}
set copy_width $x

# Copy A ends half a corridor west of the core centre line.
set centre [expr {($core_left + $core_right) / 2}]
set offset [snap_down [expr {$centre - $corridor / 2 - $copy_width}] $grid]
if {$offset < $core_left} {
    error "macro rows: copy A starts at [format %.3f $offset] um, west of the core"
}

# ----------------------------------------------------------------------------
# Counter banks of copy A, under the tables whose channel they face
# ----------------------------------------------------------------------------

# An east-facing bank stands flush with the east side of the table above
# it, a west-facing one flush with the west side, so that both stand at the
# channel's edges.
set banks_a {
    bank0 MY way0_half0
    bank1 R0 way1_half0
    bank2 MY way0_half1
}
set table_height [lindex [dict get $tables way0_half0] 3]
set table_y [snap_down [expr {$core_top - $table_height}] $grid]
set plan {}
dict for {role spec} $tables {
    lassign $spec orient x width height
    lappend plan $role $orient $x $width [snap_down [expr {$core_top - $height}] $grid]
}
foreach {role orient above} $banks_a {
    lassign [size_of [dict get $macros a.$role]] width height
    lassign [dict get $tables $above] table_orient table_x table_width
    if {$orient ne $table_orient} {
        error "macro rows: $role faces away from the channel of $above"
    }
    if {$orient eq "MY"} {
        set x [snap_down [expr {$table_x + $table_width - $width}] $grid]
    } else {
        set x $table_x
    }
    lappend plan $role $orient $x $width [snap_down [expr {$table_y - $row_gap - $height}] $grid]
}

# ----------------------------------------------------------------------------
# Placement, copy B mirrored about the centre line
# ----------------------------------------------------------------------------

set mirror {MY R0 R0 MY}
foreach {role orient x width y} $plan {
    set west [expr {$offset + $x}]
    place_macro -macro_name [[dict get $macros a.$role] getName] \
        -location [list $west $y] -orientation $orient -exact

    set east [snap_down [expr {2 * $centre - $west - $width}] $grid]
    place_macro -macro_name [[dict get $macros b.$role] getName] \
        -location [list $east $y] -orientation [dict get $mirror $orient] -exact
}

foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pin channels through both rows
# ----------------------------------------------------------------------------

# Each gap between an east-facing and a west-facing table holds only wires:
# a hard blockage keeps cells out, from the foot of the bank row to the core
# top.
set bottom [$core yMax]
set tables_row {}
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    set bottom [expr {min($bottom, [$box yMin])}]
    if {[string match *u_table* [$inst getName]]} {
        lappend tables_row [list [$box xMin] [$box xMax] [$inst getOrient]]
    }
}
set tables_row [lsort -integer -index 0 $tables_row]

set channels 0
foreach left [lrange $tables_row 0 end-1] right [lrange $tables_row 1 end] {
    lassign $left  left_min  left_max  left_orient
    lassign $right right_min right_max right_orient
    if {$left_orient ne "MY" || $right_orient ne "R0"} continue
    odb::dbBlockage_create $block $left_max $bottom $right_min [$core yMax]
    incr channels
    puts [format "macro rows: channel %d, %.3f to %.3f um, down to %.3f um" $channels \
        [expr {double($left_max) / $dbu}] [expr {double($right_min) / $dbu}] [expr {double($bottom) / $dbu}]]
}
if {$channels != 4} {
    error "macro rows: $channels pin channels, not 4"
}

# ----------------------------------------------------------------------------
# Pockets between back-to-back banks
# ----------------------------------------------------------------------------

# Between two banks whose pins face away from each other lies a pocket that
# the tables close from above. Its cells reach the channels only across a
# bank, where the macros leave M6 as the one horizontal layer, and global
# routing ran out of M6 tracks there (run 27), so the pocket is kept free of
# cells.
set banks_row {}
foreach inst [dict values $macros] {
    if {[string match *u_counters* [$inst getName]]} {
        set box [$inst getBBox]
        lappend banks_row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient]]
    }
}
set banks_row [lsort -integer -index 0 $banks_row]
set pockets 0
foreach left [lrange $banks_row 0 end-1] right [lrange $banks_row 1 end] {
    lassign $left  left_min  left_max  left_bottom  left_top  left_orient
    lassign $right right_min right_max right_bottom right_top right_orient
    if {$left_orient ne "R0" || $right_orient ne "MY"} continue
    if {$right_min - $left_max > 40 * $dbu} continue
    odb::dbBlockage_create $block $left_max [expr {min($left_bottom, $right_bottom)}] $right_min [$core yMax]
    incr pockets
    puts [format "macro rows: pocket %d, %.3f to %.3f um, kept free of cells" $pockets \
        [expr {double($left_max) / $dbu}] [expr {double($right_min) / $dbu}]]
}
if {$pockets != 2} {
    error "macro rows: $pockets pockets between back-to-back banks, not 2"
}

set inner_a [lindex $tables_row 3 1]
set inner_b [lindex $tables_row 4 0]
puts [format "macro rows: 14 macros in two rows, %.3f um wide from x %.3f, %.3f um tall; corridor %.3f to %.3f um" \
    [expr {double([lindex $tables_row end 1] - [lindex $tables_row 0 0]) / $dbu}] \
    [expr {double([lindex $tables_row 0 0]) / $dbu}] \
    [expr {double([$core yMax] - $bottom) / $dbu}] \
    [expr {double($inner_a) / $dbu}] [expr {double($inner_b) / $dbu}]]
