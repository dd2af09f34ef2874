# ============================================================================
# macro_place_256x32.tcl  -  macro row of the 256x32 derivative
# ============================================================================

# The 22 macros of the derivative in one row along the north core edge
# (Specification, section 16): copy A to the west and copy B to the east as
# mirror images, each copy's eight table macros facing in pairs across four
# pin channels of MACRO_TABLE_CHANNEL_WIDTH, its counter banks at the inner
# end as in the strip, with the bank channels and the centre channel at
# MACRO_CHANNEL_WIDTH. MACRO_FACING chooses the table pairs: "words" faces
# the two words of one wrapper, so that a bank's 64 read-data bits and its
# address share a channel; "ways" faces the same word of both ways of one
# index half, so that both ways' tags come down one channel.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

# Roles are found from the instance paths, whatever the hierarchy separator:
# a.way0_half0.word1 or b.bank2.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_copy_([ab])[./]u_table[./](way[01]_half[01])[./](word[01])[./]u_macro$} $name -> copy table word]} {
        dict set macros $copy.$table.$word $inst
    } elseif {[regexp {u_copy_([ab])[./]u_counters[./](bank[012])[./]u_macro$} $name -> copy bank]} {
        dict set macros $copy.$bank $inst
    } else {
        error "macro row: $name has no place in the row"
    }
}
if {[dict size $macros] != 22} {
    error "macro row: found [dict size $macros] macros, not 22"
}

# ----------------------------------------------------------------------------
# Row of copy A, from the west end inwards
# ----------------------------------------------------------------------------

# Pins are on the left edge, so a macro flipped about Y (MY) faces east and
# one at R0 faces west. Each MY macro faces the R0 macro east of it across a
# pin channel; the last bank faces copy B's across the centre channel.
switch -- $::env(MACRO_FACING) {
    words {
        set tables {
            way0_half0.word0 MY   way0_half0.word1 R0
            way1_half0.word0 MY   way1_half0.word1 R0
            way0_half1.word0 MY   way0_half1.word1 R0
            way1_half1.word0 MY   way1_half1.word1 R0
        }
    }
    ways {
        set tables {
            way0_half0.word0 MY   way1_half0.word0 R0
            way0_half0.word1 MY   way1_half0.word1 R0
            way0_half1.word0 MY   way1_half1.word0 R0
            way0_half1.word1 MY   way1_half1.word1 R0
        }
    }
    default {
        error "macro row: MACRO_FACING is words or ways, not $::env(MACRO_FACING)"
    }
}
set order_a [concat $tables {
    bank0      MY   bank1      R0
    bank2      MY
}]

# Each macro sits on the 0.048 um grid of the M4 tracks and the M5 pitch,
# which also puts the pins on track. Tops are flush with the core edge; a
# register file, 28 um tall, stands 32 nm lower to stay on grid.
set grid          0.048
set table_channel $::env(MACRO_TABLE_CHANNEL_WIDTH)
set bank_channel  $::env(MACRO_CHANNEL_WIDTH)

# Back to back, the macros' M4 obstructions count as wide metal, which needs
# 72 nm to its neighbours; the grid then rounds the gap up.
set clearance 0.1

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

set x 0.0
set facing 0
set plan {}
foreach {role orient} $order_a {
    set inst   [dict get $macros a.$role]
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$orient eq "R0" && $facing} {
        set x [expr {$x + ([string match bank* $role] ? $bank_channel : $table_channel)}]
    } elseif {$x > 0} {
        set x [expr {$x + $clearance}]
    }
    set x [snap_up $x $grid]
    lappend plan $role $orient $x $width $height
    set x [expr {$x + $width}]
    set facing [expr {$orient eq "MY"}]
}

# The row is centred: the centre channel straddles the core centre line.
set centre  [expr {($core_left + $core_right) / 2}]
set offset  [snap_down [expr {$centre - $bank_channel / 2 - $x}] $grid]

# ----------------------------------------------------------------------------
# Placement, copy B mirrored
# ----------------------------------------------------------------------------

set mirror {MY R0 R0 MY}
foreach {role orient x width height} $plan {
    set y [snap_down [expr {$core_top - $height}] $grid]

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
# Pin channels
# ----------------------------------------------------------------------------

# Each gap between an east-facing and a west-facing macro holds only wires:
# a hard blockage keeps cells out, from the macros' foot to the core top.
set row {}
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    lappend row [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
}
set row [lsort -integer -index 0 $row]

set channels 0
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lassign $left  left_min  left_max  left_bottom  left_orient
    lassign $right right_min right_max right_bottom right_orient
    if {$left_orient ne "MY" || $right_orient ne "R0"} continue
    set bottom [expr {min($left_bottom, $right_bottom)}]
    odb::dbBlockage_create $block $left_max $bottom $right_min [$core yMax]
    incr channels
    puts [format "macro row: channel %d, %.3f to %.3f um, %.3f um wide" $channels \
        [expr {double($left_max) / $dbu}] [expr {double($right_min) / $dbu}] \
        [expr {double($right_min - $left_max) / $dbu}]]
}
if {$channels != 11} {
    error "macro row: $channels pin channels, not 11"
}

puts [format "macro row: 22 macros facing by %s, %.3f um wide from x %.3f" $::env(MACRO_FACING) \
    [expr {double([lindex $row end 1] - [lindex $row 0 0]) / $dbu}] \
    [expr {double([lindex $row 0 0]) / $dbu}]]
