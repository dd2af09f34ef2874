# ============================================================================
# pins_2to1.tcl  -  edges and layers of the 2:1 derivative's pins
# ============================================================================

# The derivative keeps the strip's edges and layers (Specification, section
# 15.2): redirect and resolved-record pins on the north edge, prediction and
# credit pins on the south edge, both on M5 and M7; clock, reset, scan enable
# and scan inputs on the west edge and scan outputs on the east edge, on M4
# and M6. The clock and the reset stand at the middle of the west edge. The
# pin placer of the flow then puts every other pin along its edge next to
# the logic that drives or first registers it, from the first global
# placement.
#
# Release 1.4 placed the derivative's pins with this script (commit
# 8dcd237), and integrators have placed the abstract it gave
# (views/release-1.4/). The build now keeps every pin as in that abstract
# with flow/pins.tcl (flow/config_2to1.mk) and no longer runs this script.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

set groups {
    north {redirect_* resolve_*}
    south {predict_*}
    west  {scan_enable scan_in*}
    east  {scan_out*}
}
set regions {north top:* south bottom:* west left:* east right:*}

set fixed {clk rst_n}
set members [dict create north {} south {} west {} east {}]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    incr ports
    set name [$bterm getName]
    if {$name in $fixed} continue
    set found 0
    dict for {edge patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict lappend members $edge $name
                set found 1
                break
            }
        }
        if {$found} break
    }
    if {!$found} {
        error "pins: port $name has no edge"
    }
}

dict for {edge names} $members {
    if {![llength $names]} {
        error "pins: no port on the $edge edge"
    }
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}

# Clock on M4 at the middle of the west edge, reset on M6 2 um above it,
# each on a track of its layer and as deep as the placer's pins on that
# layer. The shapes are made in the database, since place_pin takes a
# centre and rounds an odd depth up by a database unit.
proc nearest_track {layer y} {
    set tech [ord::get_db_tech]
    set dbu  [$tech getDbUnitsPerMicron]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    set target [expr {round($y * $dbu)}]
    set best ""
    foreach track [$grid getGridY] {
        if {$best eq "" || abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return $best
}

proc place_west_pin {name layer y depth width} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set track [nearest_track $layer $y]
    set half  [expr {round($width * $dbu / 2.0)}]
    set bpin  [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [[$block getDieArea] xMin] [expr {$track - $half}] \
        [expr {[[$block getDieArea] xMin] + round($depth * $dbu)}] [expr {$track + $half}]
    $bpin setPlacementStatus FIRM
}

set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_west_pin clk   M4 $middle                    0.084 0.024
place_west_pin rst_n M6 [expr {$middle + 2.0}]     0.069 0.032

set placed 0
dict for {edge names} $members {
    incr placed [llength $names]
    puts "pins: [llength $names] ports on the $edge edge"
}
if {$placed + [llength $fixed] != $ports} {
    error "pins: [expr {$placed + [llength $fixed]}] ports given an edge, the design has $ports signal ports"
}
puts "pins: clk and rst_n at the middle of the west edge ([format %.3f $middle] um)"
