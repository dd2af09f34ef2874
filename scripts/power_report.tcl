# ---------------------------------------------------------------------------
# power_report.tcl  -  power data of the final layout at one corner
# ---------------------------------------------------------------------------

set part   $::env(PART)
set corner [string toupper $::env(CORNER)]
set out    $::env(OUT)
file mkdir $out

set started [clock milliseconds]
proc step {name} {
    puts [format "time: %-24s %6.1f s" $name [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc fail {text} {
    puts "FAIL: $::part $::corner: $text"
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set physical_masters {^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w*)_ASAP7_75t_\w+$}
# The macro shapes of the build (MACRO_SHAPES, from the Makefile)
set macro_masters    $::env(MACRO_SHAPES)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
step "layout read"

# Leaf instances, physical cells apart
set cells    {}
set physical {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp $physical_masters $master]} {
        lappend physical $inst
    } else {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    fail "no cells in [file tail $::env(DEF)]"
}

# ---------------------------------------------------------------------------
# Leakage only
# ---------------------------------------------------------------------------

# Leakage alone is taken without activity, parasitics or constraints, so the
# cells' input states are OpenSTA's defaults. Each corner runs in a session of
# its own with only that corner's libraries.
if {$part eq "leakage"} {
    set table [open $out/leakage_$corner.tsv w]
    puts $table "instance\tmaster\tleakage_w"
    foreach inst [concat $cells $physical] {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
        puts $table "[plain [get_full_name $inst]]\t[get_property $inst ref_name]\t$leakage"
    }
    close $table
    step "leakage written"
    puts "power report: leakage at $corner for [llength $cells] cells and [llength $physical] physical cells"
    exit 0
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

read_spef $::env(SPEF)

# The layout flow leaves the scan enable free; the workload runs mode func,
# which holds it at 0.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again
read_spef $::env(SPEF)
step "constraints read"

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

read_vcd -scope $::env(SCOPE) $::env(VCD)
step "activity read"

# Every signal pin of a cell with a Liberty view counts, clock pins included
set pins      0
set annotated 0
set missing [open $out/unannotated.txt w]
foreach inst $cells {
    if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
        fail "no Liberty view for [get_full_name $inst]"
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "vcd"} {
            incr annotated
        } else {
            puts $missing "[plain [get_full_name $pin]] [get_property $inst ref_name] [get_property $pin activity]"
        }
    }
}
close $missing
set coverage [open $out/coverage.txt w]
puts $coverage "pins $pins"
puts $coverage "annotated $annotated"
close $coverage
step "coverage counted"

# ---------------------------------------------------------------------------
# Registers and clock gates
# ---------------------------------------------------------------------------

set registers {}
foreach inst [all_registers -cells] {
    set master [get_property $inst ref_name]
    if {![string match ICG* $master] && [lsearch -exact $macro_masters $master] < 0} {
        dict set registers [get_full_name $inst] 1
    }
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# Walk from the clock port through buffers, inverters and clock gates. A
# register takes the nearest clock gate on its way back to the port as its
# gate, or the port itself.
set group    {}
set source   {}
set stray    {}
set visited  {}
set root [get_nets -quiet clk]
if {$root eq ""} {
    fail "no net on the clock port"
}
set frontier [list [list $root clk]]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net gate
        if {[dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst    [get_cells -of_objects $pin]
            set name    [get_full_name $inst]
            set master  [get_property $inst ref_name]
            set libcell [get_lib_cells -of_objects $inst]
            set port    [get_property $pin lib_pin_name]
            if {[get_property $libcell is_buffer] || [get_property $libcell is_inverter]} {
                dict set group $name clock_tree
                set through $gate
            } elseif {[string match ICG* $master] && $port eq "CLK"} {
                dict set group $name clock_gate
                set through $name
            } elseif {[dict exists $registers $name] && $port eq "CLK"} {
                dict set source $name $gate
                continue
            } elseif {[lsearch -exact $macro_masters $master] >= 0} {
                continue
            } else {
                lappend stray "[plain $name]/$port $master"
                continue
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set driven [get_nets -quiet -of_objects $output]
                if {$driven ne ""} {
                    lappend next [list $driven $through]
                }
            }
        }
    }
    set frontier $next
}
step "clock network traced"

set table [open $out/registers.tsv w]
puts $table "register\tmaster\tgate"
dict for {name dummy} $registers {
    set gate [expr {[dict exists $source $name] ? [plain [dict get $source $name]] : "none"}]
    puts $table "[plain $name]\t[get_property [get_cells $name] ref_name]\t$gate"
}
close $table

set table [open $out/clock_strays.txt w]
foreach line $stray {
    puts $table $line
}
close $table

# ---------------------------------------------------------------------------
# Power by instance
# ---------------------------------------------------------------------------

report_power -digits 4
step "power computed"

# Spare cells are known by their name alone, since a metal-only change may
# reconnect them into the clock tree or the logic.
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w"
foreach inst [concat $cells $physical] {
    set name   [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[regexp $physical_masters $master]} {
        set kind physical
    } elseif {[lsearch -exact $macro_masters $master] >= 0} {
        set kind macro
    } elseif {[string match spare_* $name]} {
        set kind spare
    } elseif {[dict exists $group $name]} {
        set kind [dict get $group $name]
    } elseif {[dict exists $registers $name]} {
        set kind register
    } else {
        set kind other
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $table "[plain $name]\t$master\t$kind\t$internal\t$switching\t$leakage"
}
close $table

# Totals as OpenSTA reports them, for a check of the sums by instance
set totals [lrange [sta::design_power [sta::cmd_scene]] 0 3]
set table [open $out/design_power.txt w]
puts $table "design_w [join $totals { }]"
close $table
step "instances written"

# ---------------------------------------------------------------------------
# Setup slack of the SLVT cells
# ---------------------------------------------------------------------------

# The worst setup slack on any pin of the cell, at this corner
set table [open $out/slack.tsv w]
puts $table "instance\tmaster\tslack_ps"
foreach inst $cells {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master]} {
        continue
    }
    set worst ""
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6
                && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        set worst none
    }
    puts $table "[plain [get_full_name $inst]]\t$master\t$worst"
}
close $table
step "slack written"

puts "power report: workload at $corner for [llength $cells] cells and [llength $physical] physical cells"
