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
#
# Unlike the strip's, the branch ends in one leaf buffer for each of the 11
# pin channels, at the channel's foot, driving the two or four clock pins
# that face the channel; the leaves and their nets are held
# (set_dont_touch), so that the tree builder balances 11 sinks behind the
# branch. Left to itself over the
# 28 pins, it built the branch five and six levels deep: the macro clocks
# spread 47.6 ps, and the whole tree grew a level deeper than the strip's,
# with 63.6 ps of skew against 44.2 ps and 17% more clock wire (run 30).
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

# Under the centre channel, where the two copies meet; legalized later
set x [expr {($row_left + $row_right) / 2 - [$master getWidth] / 2}]
set y [expr {$row_bottom - 4 * $dbu}]
$buffer setLocation $x [expr {$y - $y % 270}]
$buffer setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# One leaf for each pin channel
# ----------------------------------------------------------------------------

# The clock pins of the two macros that face a channel lie on its two sides,
# at most 8 um apart; the pins of neighbouring channels are a macro's width
# (8.36 um) and more apart. Pins are grouped west to east on that gap.
set placed {}
foreach iterm $pins {
    set box [$iterm getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
}
set placed [lsort -integer -index 0 $placed]
set channels {}
set group {}
set last {}
foreach item $placed {
    lassign $item px iterm
    if {$last ne "" && $px - $last > 12 * $dbu} {
        lappend channels $group
        set group {}
    }
    lappend group $iterm
    set last $px
}
lappend channels $group
if {[llength $channels] != 11} {
    error "clock branch: the 28 macro clock pins fall into [llength $channels] channels, not 11"
}

# A table channel's leaf drives two clock pins 42 um up the channel, a
# counter channel's four pins 26 um up; both at the channel's foot, a row
# under the lower of its two macros.
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_R]
set index 0
foreach group $channels {
    set xs {}
    set foot [[$block getCoreArea] yMax]
    foreach iterm $group {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        set foot [expr {min($foot, [[[$iterm getInst] getBBox] yMin])}]
    }
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

    set net  [odb::dbNet_create $block clk_macros_channel$index]
    $net setSigType CLOCK
    set leaf [odb::dbInst_create $block $leaf_master clock_macro_leaf$index]
    [$leaf findITerm A] connect $branch
    [$leaf findITerm Y] connect $net
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
    }
    set lx [expr {$centre - [$leaf_master getWidth] / 2}]
    set ly [expr {$foot - 270 - [$leaf_master getHeight]}]
    $leaf setLocation [expr {$lx - $lx % 54}] [expr {$ly - $ly % 270}]
    $leaf setPlacementStatus PLACED
    puts [format "clock branch: leaf %d at x %.2f um drives %d macro clock pins" $index \
        [expr {double($centre) / $dbu}] [llength $group]]
    incr index
}
global_connect

# Held, so that the tree builder and the repairs keep the leaves and their
# nets as built: the builder otherwise puts a tree of its own behind each
# leaf, one BUFx24 for every clock pin (run 30).
for {set leaf 0} {$leaf < $index} {incr leaf} {
    set_dont_touch [get_cells clock_macro_leaf$leaf]
    set_dont_touch [get_nets clk_macros_channel$leaf]
}

puts "clock branch: [llength $pins] macro clock pins behind clock_macro_branch and $index channel leaves"
