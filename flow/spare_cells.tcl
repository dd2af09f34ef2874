# ============================================================================
# spare_cells.tcl  -  spare gate groups and spare scan flops
# ============================================================================

# Spare cells let a later change be made in metal alone. They are placed
# after global placement, where the logic already sits, and before the
# placement repair, detailed placement and the clock tree, which then
# legalize them, clock the flops and stitch the flops into the scan chains.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Sixteen LVT gates a group, at drive 1 or 2
set recipe {
    nand2 NAND2x1  2
    nor2  NOR2x1   2
    and2  AND2x2   2
    or2   OR2x2    2
    inv   INVx1    2
    buf   BUFx2    1
    aoi21 AOI21x1  1
    oai21 OAI21x1  1
    aoi22 AOI22x1  2
    xor2  XOR2x1   1
}
set flavor    _ASAP7_75t_L
set tie       [$db findMaster TIELOx1$flavor]
set flop      [$db findMaster SDFHx1_ASAP7_75t_R]
set reach     [expr {$::env(SPARE_REACH) * $dbu}]
set pitch     [expr {$::env(SPARE_PITCH) * $dbu}]

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

set ::spare_macros {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend ::spare_macros [$inst getBBox]
    } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
        lappend logic $inst
    }
}

proc inside_macro {x y} {
    foreach box $::spare_macros {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc centre_of {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {int($sx / [llength $insts])}] [expr {int($sy / [llength $insts])}]
}

proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "spare cells: no instance matches $pattern"
    }
    return $found
}

# Cells that drive a copy's macro address and enable pins: its address and
# enable muxes
proc mux_cells {copy} {
    set pins {addr_in ce_in we_in raddr_in waddr_in ren_in wen_in}
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match "u_copy_$copy.*" [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[lsearch -exact $pins [regsub {\[.*} [[$iterm getMTerm] getName] ""]] < 0} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend found [$driver getInst]
            }
        }
    }
    if {![llength $found]} {
        error "spare cells: no driver of copy $copy's macro address pins"
    }
    lsort -unique $found
}

# A place under a macro moves to the nearest free spot beside or below it,
# which puts it in a pin channel or in the band under the row.
proc free_place {x y} {
    set clear [expr {int(1.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach box $::spare_macros {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set best {}
        set distance 1e30
        foreach candidate [list [list [expr {[$box xMin] - $clear}] $y] [list [expr {[$box xMax] + $clear}] $y] \
                               [list $x [expr {[$box yMin] - $clear}]]] {
            lassign $candidate cx cy
            set d [expr {hypot($cx - $x, $cy - $y)}]
            if {$d < $distance && ![inside_macro $cx $cy]} {
                set distance $d
                set best $candidate
            }
        }
        return $best
    }
    list $x $y
}

# Distance from a place to the nearest group
proc nearest {x y} {
    set best 1e30
    foreach place $::spare_places {
        lassign $place - px py
        set best [expr {min($best, hypot($x - $px, $y - $py))}]
    }
    return $best
}

# Grid over the core. The points are at most half a diagonal from any place
# in their cell.
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($width) / $pitch))}]
set rows    [expr {int(ceil(double($height) / $pitch))}]
set ::spare_places {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $width / $columns)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $height / $rows)}]
        set place [free_place $x $y]
        if {[llength $place] && [nearest {*}$place] > $pitch / 3} {
            lappend ::spare_places [list grid {*}$place]
        }
    }
}

# Beside the thread selector, the configuration registers and each copy's
# address and enable muxes
set selector [centre_of [insts_matching {^u_select[./]}]]
set config   [centre_of [insts_matching {^u_train[./](prediction_enable|seed|sweep_active|sweep_row)}]]
lappend ::spare_places [list selector {*}[free_place {*}$selector]]
lappend ::spare_places [list config {*}[free_place {*}$config]]
foreach copy {a b} {
    lappend ::spare_places [list mux_$copy {*}[free_place {*}[centre_of [mux_cells $copy]]]]
}

# A logic cell still out of reach of every group gets a group of its own
set added 0
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[nearest $x $y] > $reach} {
        lappend ::spare_places [list reach $x $y]
        incr added
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A group inside a placement region joins it, so that the legalizer keeps it
# where it was put.
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $region
            }
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Gates stand in two rows of eight around their place, each row behind a
# tie cell that holds every input low. Spares and their ties are
# do-not-touch, so that no repair sizes, buffers or removes them.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc put {inst x y region} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $region addInst $inst
    }
}

set count 0
set gates 0
set index 0
foreach place $::spare_places {
    lassign $place kind x y
    set group [format "spare_g%02d" $index]
    set region [region_at $x $y]
    set members {}
    foreach {kind_name cell number} $recipe {
        set master [$db findMaster $cell$flavor]
        if {$master eq "NULL"} {
            error "spare cells: no master $cell$flavor"
        }
        for {set n 0} {$n < $number} {incr n} {
            lappend members [odb::dbInst_create $block $master ${group}_${kind_name}_$n]
        }
    }
    set x_left [expr {$x - 2 * $dbu}]
    foreach half {0 1} {
        set cells [lrange $members [expr {$half * 8}] [expr {$half * 8 + 7}]]
        set low  [odb::dbNet_create $block ${group}_low$half]
        set tie_cell [odb::dbInst_create $block $tie ${group}_tie$half]
        [$tie_cell findITerm L] connect $low
        set row_y [expr {$y + ($half - 1) * $row_height}]
        put $tie_cell $x_left $row_y $region
        set cursor [expr {$x_left + [$tie getWidth]}]
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            put $inst $cursor $row_y $region
            set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
            $inst setDoNotTouch 1
            incr gates
        }
        $tie_cell setDoNotTouch 1
        $low setDoNotTouch 1
    }
    puts [format "spare group %s: %-8s at %.1f %.1f um%s" $group $kind [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$region ne "NULL" ? " in region [$region getName]" : ""}]]
    dict set group_place $kind [list $x $y $group]
    incr index
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# Free flops on the ungated clock, four beside the configuration registers
# and four beside the thread selector, each data input held low. They stay
# free of do-not-touch, which the tree builder refuses on a sink. Each takes
# the scan enable of its nearest scan flop and enters its chain just ahead
# of that flop; the restitch behind the clock tree orders all scan flops
# again.
set clock [[$block findBTerm clk] getNet]
set ::spare_scan_flops {}
foreach inst $logic {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock} {
        lappend ::spare_scan_flops $inst
    }
}

proc nearest_flop {x y} {
    set best NULL
    set distance 1e30
    foreach inst $::spare_scan_flops {
        lassign [$inst getLocation] fx fy
        set d [expr {hypot($fx - $x, $fy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    return $best
}

set flops 0
foreach kind {config selector} {
    lassign [dict get $group_place $kind] x y group
    set low [odb::dbNet_create $block spare_${kind}_flop_low]
    set tie_cell [odb::dbInst_create $block $tie spare_${kind}_flop_tie]
    [$tie_cell findITerm L] connect $low
    set region [region_at $x $y]
    set row_y [expr {$y + $row_height}]
    set cursor [expr {$x - 2 * $dbu}]
    put $tie_cell $cursor $row_y $region
    set cursor [expr {$cursor + [$tie getWidth]}]
    $tie_cell setDoNotTouch 1
    for {set n 0} {$n < 4} {incr n} {
        set inst [odb::dbInst_create $block $flop spare_${kind}_flop$n]
        set neighbour [nearest_flop $x $y]
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
        set link [[$neighbour findITerm SI] getNet]
        set output [odb::dbNet_create $block spare_${kind}_link$n]
        [$neighbour findITerm SI] disconnect
        [$inst findITerm SI] connect $link
        [$inst findITerm QN] connect $output
        [$neighbour findITerm SI] connect $output
        put $inst $cursor $row_y $region
        set cursor [expr {$cursor + [$flop getWidth]}]
        incr flops
    }
    $low setDoNotTouch 1
}

puts "spare cells: [llength $::spare_places] groups of 16 gates ($added placed for reach), $gates gates,\
    $flops flops, [expr {2 * [llength $::spare_places] + 2}] tie cells"
