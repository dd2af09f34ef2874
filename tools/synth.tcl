# ============================================================================
# synth.tcl  -  gatesyn synthesis of the predictor at SS
# ============================================================================

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================

# The standard cells come first because the first library sets the time unit
# (ps); the SRAM views are in ns and follow.
read_liberty $::env(SYNTH_LIBS)
read_liberty $::env(SYNTH_MACRO_LIBS)
read_lef $::env(SYNTH_LEFS)

# Platform bars, and the flops that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# ============================================================================
# Design
# ============================================================================

if {[info exists ::env(SYNTH_DEPTH)] && $::env(SYNTH_DEPTH) ne ""} {
    read_rtl -top $top -parameter RETURN_STACK_DEPTH=$::env(SYNTH_DEPTH) $::env(SYNTH_FILES)
} else {
    read_rtl -top $top $::env(SYNTH_FILES)
}

set_thread_count $threads

# Registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output gets a tie of its own, which the scan stitch removes
set_tie_cells -per_port

# Every module is kept only to name its cells by unit; logic is still
# optimized across the borders and the netlist is written flat. A count by
# unit keeps the borders too, so that no unit's logic moves to the top.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
    set_keep_hierarchy -all
} else {
    set_keep_hierarchy -all -across
}

# ============================================================================
# Constraints and synthesis
# ============================================================================

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file delete -force $out/stages
synthesize -stages $out/stages

# ============================================================================
# Results
# ============================================================================

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt

# Cells by unit (the top-level instance that holds them) and by threshold
set units {}
set flavors {L 0 R 0 SL 0}
set total 0
set area 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[regexp {^([^./]+)[./]} $name -> prefix] ? $prefix : "(top)"}]
    dict incr units $unit
    incr total
    if {![get_property $cell is_macro]} {
        set area [expr {$area + [get_property $cell area]}]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} {
        dict incr flavors $flavor
    }
}

set file [open $out/cells_by_unit.txt w]
puts $file [format "%-16s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
    puts $file [format "%-16s %8d" $unit [dict get $units $unit]]
}
puts $file [format "%-16s %8d" synth_cells $total]
puts $file [format "%-16s %8.1f" cell_area_um2 $area]
set standard [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL]}]
foreach flavor {L R SL} {
    puts $file [format "%-16s %8d %6.1f%%" vt_$flavor [dict get $flavors $flavor] \
        [expr {100.0 * [dict get $flavors $flavor] / max($standard, 1)}]]
}
close $file
