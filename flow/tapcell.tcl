# ============================================================================
# tapcell.tcl  -  well taps, short rows beside macros included
# ============================================================================

set tap      TAPCELL_ASAP7_75t_L
set distance $::env(TAP_DISTANCE)
set block    [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows stop at the pin channels
# ----------------------------------------------------------------------------

# Rows are cut around the macros only, so the rows inside the channels go
# here; else their end caps would stand under the channels' blockages.
set channels {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set removed 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set site  [$row getSite]
    set step  [$site getWidth]
    lassign [$row getOrigin] origin y
    set cuts {}
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend cuts [list $x0 $x1]
        }
    }
    if {![llength $cuts]} continue

    set name   [$row getName]
    set orient [$row getOrient]
    set start  [$box xMin]
    set pieces {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x0 x1
        lappend pieces $start $x0
        set start [expr {$origin + int(ceil(double($x1 - $origin) / $step)) * $step}]
    }
    lappend pieces $start [$box xMax]
    odb::dbRow_destroy $row
    incr removed

    set index 0
    foreach {left right} $pieces {
        set sites [expr {($right - $left) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_[incr index] $site $left $y $orient HORIZONTAL $sites $step
        }
    }
}
puts "taps: rows cut at the pin channels in $removed rows"

# ----------------------------------------------------------------------------
# Tap pattern
# ----------------------------------------------------------------------------

tapcell -distance $distance -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Rows that the tap pattern missed
# ----------------------------------------------------------------------------

# Row pieces beside the macros can be too short for the pattern and get no
# tap. Every site must lie within the tap distance of a tap in its own row,
# so each gap wider than that gets taps of its own.
set master [[ord::get_db] findMaster $tap]
set site   [$master getWidth]
set reach  [expr {int($distance * [[ord::get_db_tech] getDbUnitsPerMicron])}]

set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        lassign [$inst getLocation] x y
        dict lappend taps $y [expr {$x + $site / 2}]
    }
}

set added 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set left  [$box xMin]
    set right [$box xMax]
    set y     [$box yMin]
    set centres {}
    if {[dict exists $taps $y]} {
        foreach centre [dict get $taps $y] {
            if {$centre >= $left && $centre <= $right} {
                lappend centres $centre
            }
        }
    }

    # Gaps from the row's ends and between taps, each filled evenly
    set edges [concat [list [expr {$left - $reach}]] [lsort -integer $centres] [list [expr {$right + $reach}]]]
    foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
        set needed [expr {int(ceil(double($to - $from) / (2 * $reach))) - 1}]
        for {set index 1} {$index <= $needed} {incr index} {
            set centre [expr {$from + ($to - $from) * $index / ($needed + 1)}]
            set x [expr {$left + (($centre - $site / 2 - $left) / $site) * $site}]
            set x [expr {max($left, min($x, $right - $site))}]
            set inst [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
        }
    }
}
puts "taps: $added taps added in rows that the pattern missed"
