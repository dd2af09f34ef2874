# ============================================================================
# floorplan_bad_2to1.tcl  -  bad macro rows of the 2:1 derivative
# ============================================================================
# Writes a copy of the derivative's placed layout with a fault for each
# check of its macro rows, channels and corridor:
#
#   copy A's way0_half0 turned to R0             table order, one channel fewer
#   copy B's bank1 turned to R0                  bank order, banks facing the channels
#   copy B's bank0 raised 2.16 um                banks under their tables
#   copy B's way1_half1 lowered 1.08 um          tables on the north core edge
#   copy B's way1_half1 moved 3 um east          corridor width, channel width, mirror
#   keep-out of copy B's east channel moved      channel keep-outs, corridor open
#   into the corridor
#   a logic cell in copy A's east channel        channels free of cells
#
# The bank row's foot stays where it is, so the channels and the corridor
# keep their height.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc macro {copy role} {
    set unit [expr {[string match bank* $role] ? "u_counters" : "u_table"}]
    set inst [$::block findInst u_copy_$copy.$unit.$role.u_macro]
    if {$inst eq "NULL"} {
        puts "floorplan_bad_2to1: no macro $copy.$role"
        exit 1
    }
    return $inst
}

# The macros are fixed in place, and a fixed instance can be neither moved
# nor turned, so each is released for the change and fixed again after it.
proc move {inst dx dy} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
    $inst setPlacementStatus $status
}

# Turned in place, so that each keeps its box
proc turn {inst orient} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# ----------------------------------------------------------------------------
# Places of the good layout
# ----------------------------------------------------------------------------

set foot           [[[macro a bank0] getBBox] yMin]
set corridor_left  [[[macro a way1_half1] getBBox] xMax]
set corridor_right [[[macro b way1_half1] getBBox] xMin]
set channel_a      [list [[[macro a way0_half1] getBBox] xMax] [[[macro a way1_half1] getBBox] xMin]]
set channel_b      [list [[[macro b way1_half0] getBBox] xMax] [[[macro b way0_half0] getBBox] xMin]]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

turn [macro a way0_half0] R0
turn [macro b bank1] R0
move [macro b bank0] 0 2.16
move [macro b way1_half1] 3.0 -1.08

# ----------------------------------------------------------------------------
# Keep-out and cell
# ----------------------------------------------------------------------------

set keep_out NULL
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [[$blockage getBBox] xMin] == [lindex $channel_b 0]} {
        set keep_out $blockage
    }
}
if {$keep_out eq "NULL"} {
    puts "floorplan_bad_2to1: no keep-out in copy B's east channel"
    exit 1
}
odb::dbBlockage_destroy $keep_out
set middle [expr {($corridor_left + $corridor_right) / 2}]
odb::dbBlockage_create $block [expr {$middle - $dbu}] $foot [expr {$middle + $dbu}] [$core yMax]

set moved NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        set moved $inst
        break
    }
}
if {$moved eq "NULL"} {
    puts "floorplan_bad_2to1: no placed logic cell to move"
    exit 1
}
$moved setLocation [expr {[lindex $channel_a 0] + $dbu}] [expr {($foot + [$core yMax]) / 2}]

puts "floorplan_bad_2to1: [$moved getName] moved into copy A's east channel"
write_def $::env(BAD_DEF)
