# ---------------------------------------------------------------------------
# stage_timing.tcl  -  setup at SS by path group, at one stage of the layout
# ---------------------------------------------------------------------------
# Reads a stage's database (DB) and times it at SS with the functional
# constraints (SDC): with placement parasitics and an ideal clock after
# placement (STAGE=place), with placement parasitics and the built tree
# after the clock tree (STAGE=cts), and with the extracted parasitics (SPEF)
# after routing (STAGE=route). It gives the worst setup slack of each group
# of the run records and the worst endpoints with their unit, into REPORT.
# A group that matches no path, or a slack that cannot be read, fails.

set stage $::env(STAGE)
if {$stage ni {place cts route}} {
    puts "FAIL: stage timing: STAGE is place, cts or route, not $stage"
    exit 1
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)

set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(SDC)
if {$stage eq "place"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
} elseif {$stage eq "cts"} {
    set_propagated_clock [all_clocks]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
}

set report [open $::env(REPORT) w]
set missing 0

proc line {text} {
    puts $::report $text
    puts $text
}

# Worst setup slack of the paths that ARGS select, or a missing line
proc group {name args} {
    with_output_to_variable text [list report_checks {*}$args -path_delay max -format full -digits 1 -group_path_count 1]
    if {[string match "*No paths found*" $text]
            || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
        line [format "  %-34s MISSING, no path" $name]
        incr ::missing
        return
    }
    regexp -line {^Startpoint: (\S+)} $text -> start
    regexp -line {^Endpoint: (\S+)} $text -> end
    line [format "  %-34s %8.1f ps  %s -> %s" $name $slack $start $end]
    puts $::report "FIGURE setup_${name}_$::stage $slack"
}

# The macro shapes of the build (MACRO_SHAPES, from the Makefile)
set macros $::env(MACRO_SHAPES)

# Registers of a unit, macros and clock gates left out
proc unit_registers {unit} {
    set cells {}
    foreach cell [all_registers -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {![string match "$unit.*" $name]} continue
        set master [get_property $cell ref_name]
        if {[lsearch -exact $::macros $master] >= 0 || [string match ICG* $master]} continue
        lappend cells $cell
    }
    return $cells
}

line "== setup at SS after $stage: [file tail $::env(DB)], [file tail $::env(SDC)]"
with_output_to_variable text {report_worst_slack -max -digits 1}
line "  [string trim $text]"

group redirect_inputs      -from [get_ports {redirect_* rst_n}]
group credit_inputs        -from [get_ports predict_credit_*]
group resolved_inputs      -from [get_ports {resolve_valid resolve_data*}]
group outputs              -to [all_outputs]
group clock_gate_enables   -to [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"]
foreach {name from to} {loop_a_to_b u_copy_a u_copy_b loop_b_to_a u_copy_b u_copy_a} {
    set ends {}
    foreach pin {addr_in* ce_in we_in raddr_in* waddr_in* ren_in wen_in} {
        lappend ends {*}[get_pins -quiet $to.*u_macro/$pin]
    }
    group $name -from [get_cells $from.*u_macro] -to $ends
}
foreach unit {u_thread0 u_thread1 u_select u_train u_copy_a u_copy_b u_output} {
    set registers [unit_registers $unit]
    if {![llength $registers]} {
        line [format "  %-34s MISSING, no registers" reg_to_reg_$unit]
        incr missing
        continue
    }
    group reg_to_reg_$unit -from $registers -to $registers
}

# The 20 worst endpoints, with the unit of the endpoint's cell
line ""
line "  20 worst endpoints"
with_output_to_variable text {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1}
set count 0
foreach {all end slack} [regexp -all -inline -line {^(\S+)\s+\([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    set unit [expr {[regexp {^(u_[a-z_0-9]+)\.} $end -> prefix] ? $prefix : "top"}]
    line [format "  %8.1f ps  %-10s %s" $slack $unit $end]
    incr count
}
if {$count == 0} {
    line "  MISSING, no endpoints read"
    incr missing
}
close $report
if {$missing} {
    puts "FAIL: stage timing: $missing groups missing"
    exit 1
}
