# ============================================================================
# cts_pre_256x32.tcl  -  the macro clock branch of the 256x32 derivative
# ============================================================================

# The strip's branch (flow/cts_pre.tcl, which stays as it is, since its
# content is part of the strip's frozen build) over the derivative's 28
# macro clock pins: 16 table macros and the six counter banks' read and
# write clocks (Specification, section 16).
#
# The table loops run from one copy's macro clocks to the other copy's
# address pins, so all 28 macro clock pins hang on one buffer at the centre
# of the row. The tree builder balances the branch behind it against the
# registers, and the loops see only the skew inside the branch.
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set clock  [[$block findBTerm clk] getNet]
set master [$db findMaster BUFx12f_ASAP7_75t_L]

set pins {}
set row_left   [[$block getCoreArea] xMax]
set row_right  [[$block getCoreArea] xMin]
set row_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_left   [expr {min($row_left, [$box xMin])}]
    set row_right  [expr {max($row_right, [$box xMax])}]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            if {[$iterm getNet] eq $clock} {
                lappend pins $iterm
            }
        }
    }
}
if {[llength $pins] != 28} {
    error "clock branch: [llength $pins] macro clock pins on clk, not 28"
}

set branch [odb::dbNet_create $block clk_macros]
$branch setSigType CLOCK
set buffer [odb::dbInst_create $block $master clock_macro_branch]
[$buffer findITerm A] connect $clock
[$buffer findITerm Y] connect $branch
foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
}

# Under the centre channel, where the two copies meet; legalized later
set x [expr {($row_left + $row_right) / 2 - [$master getWidth] / 2}]
set y [expr {$row_bottom - 4 * $dbu}]
$buffer setLocation $x [expr {$y - $y % 270}]
$buffer setPlacementStatus PLACED
global_connect

puts "clock branch: [llength $pins] macro clock pins behind clock_macro_branch"
