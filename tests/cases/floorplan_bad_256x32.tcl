# ============================================================================
# floorplan_bad_256x32.tcl  -  a counter channel of table width
# ============================================================================
# Writes a copy of the 256x32 derivative's placed layout in which copy A's
# bank1 is moved west until the channel between bank0 and bank1 is 5.0 um
# wide, the width of a table channel: the floorplan check must fail the
# channel widths, since a counter channel keeps the strip's 8 um.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc bank {role} {
    set inst [$::block findInst u_copy_a.u_counters.$role.u_macro]
    if {$inst eq "NULL"} {
        puts "floorplan_bad_256x32: no macro a.$role"
        exit 1
    }
    return $inst
}

# A fixed instance cannot be moved, so the bank is released for the move
# and fixed again after it.
set west  [bank bank0]
set moved [bank bank1]
set width [expr {[[$moved getBBox] xMin] - [[$west getBBox] xMax]}]
set shift [expr {$width - round(5.0 * $dbu)}]
if {$shift <= 0} {
    puts "floorplan_bad_256x32: the channel is [expr {double($width) / $dbu}] um already"
    exit 1
}
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - $shift}] $y
$moved setPlacementStatus $status

puts [format "floorplan_bad_256x32: copy A's bank1 moved %.3f um west, channel %.3f um" \
    [expr {double($shift) / $dbu}] [expr {double([[$moved getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]]
write_def $::env(BAD_DEF)
