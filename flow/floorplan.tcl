# ============================================================================
# floorplan.tcl  -  die and core from the synthesized cell area
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

# Heights step by 8 rows (2.16 um), so that the north core edge, where the
# macros stand, lies on an M4 track. Widths step by 0.432 um, a multiple of
# both the site and the M5 pitch, which keeps the core centre on both grids.
set row_step   2.16
set width_step 0.432
set margin     $::env(FLOORPLAN_MARGIN)
set target     [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect     $::env(FLOORPLAN_ASPECT)

if {$::env(FLOORPLAN_CORE_SIZE) ne ""} {
    lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $target}]
    set core_height [expr {round(sqrt($core_area / $aspect) / $row_step) * $row_step}]
    set core_width  [expr {round($core_area / $core_height / $width_step) * $width_step}]
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [join [list \
    [format "%-22s %12.1f" cell_area_um2 $cell_area] \
    [format "%-22s %12.1f" macro_area_um2 $macro_area] \
    [format "%-22s %12d" macros $macros] \
    [format "%-22s %12.1f" target_utilization_pct [expr {100 * $target}]] \
    [format "%-22s %12.1f" utilization_pct $utilization] \
    [format "%-22s %12.3f" core_width_um $core_width] \
    [format "%-22s %12.3f" core_height_um $core_height] \
    [format "%-22s %12.2f" core_aspect [expr {$core_width / $core_height}]] \
    [format "%-22s %12.3f" die_width_um $die_width] \
    [format "%-22s %12.3f" die_height_um $die_height] \
    [format "%-22s %s" die_area $::env(DIE_AREA)] \
    [format "%-22s %s" core_area $::env(CORE_AREA)]] \n]

set channel [open $::env(REPORTS_DIR)/outline.txt w]
puts $channel $record
close $channel
puts "Outline\n$record"
