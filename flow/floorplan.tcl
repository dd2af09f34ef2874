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
# Die and core
# ----------------------------------------------------------------------------

# The aspect applies to the die, which is what the abstract and the parent
# see; the core is the die less the margin on each side. Core heights step
# by 8 rows (2.16 um), so that the north core edge, where the macros stand,
# lies on an M4 track; core widths step by 0.432 um, a multiple of both the
# site and the M5 pitch, which keeps the core centre on both grids.
set row_step   2.16
set width_step 0.432
set margin     $::env(FLOORPLAN_MARGIN)
set target     [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect     $::env(FLOORPLAN_ASPECT)

if {$::env(FLOORPLAN_DIE_SIZE) ne ""} {
    lassign $::env(FLOORPLAN_DIE_SIZE) die_width die_height
    set core_width  [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
} else {
    # Die height h with (aspect * h - 2m) * (h - 2m) equal to the core area
    # that the target utilization asks for, then the core rounded down to
    # its grid, so the die never grows past the computed area.
    set core_area  [expr {($cell_area + $macro_area) / $target}]
    set b          [expr {-2.0 * $margin * ($aspect + 1)}]
    set c          [expr {4.0 * $margin * $margin - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
    set core_height [expr {floor(($die_height - 2 * $margin) / $row_step + 1e-9) * $row_step}]
    set die_height  [expr {$core_height + 2 * $margin}]
    set core_width  [expr {floor(($aspect * $die_height - 2 * $margin) / $width_step + 1e-9) * $width_step}]
}

foreach {name value step} [list core_width $core_width $width_step core_height $core_height $row_step] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "floorplan: $name [format %.3f $value] um is off its grid of $step um"
    }
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {abs($die_width / $die_height - $aspect) > 0.01 * $aspect} {
    error [format "floorplan: die %.3f x %.3f um is %.3f:1, not %s:1 within 1%%" \
        $die_width $die_height [expr {$die_width / $die_height}] $aspect]
}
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
    [format "%-22s %12.3f" die_aspect [expr {$die_width / $die_height}]] \
    [format "%-22s %12.1f" die_area_um2 [expr {$die_width * $die_height}]] \
    [format "%-22s %s" die_area $::env(DIE_AREA)] \
    [format "%-22s %s" core_area $::env(CORE_AREA)]] \n]

set channel [open $::env(REPORTS_DIR)/outline.txt w]
puts $channel $record
close $channel
puts "Outline\n$record"
