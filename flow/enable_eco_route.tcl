# ============================================================================
# enable_eco_route.tcl  -  routing of the changed nets, all else held
# ============================================================================

# A scratch session from the edited DEF. Every net that the change leaves
# alone becomes special, its wires special wires, so that the routers treat
# it as fixed metal: on a plain incremental route the detailed router moved
# neighbouring wires and clock trunks too. Only the changed nets are then
# routed, within ENABLE_ECO_LAYERS: those that only gained pins keep their
# wire and get branches to the new pins. Their wiring goes back into the
# design in enable_eco_merge.tcl.
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $results/enable_eco_edit.def

set block [ord::get_db_block]
set changed {}
set file [open $results/eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "enable eco route: no net $name"
    }
    dict set changed $name $net
}
close $file

# ============================================================================
# Held nets
# ============================================================================

set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "enable eco route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ============================================================================
# Route
# ============================================================================

# The detailed router routes anew any net with wire above its top layer,
# so flow/enable_eco.tcl takes no net with wire above ENABLE_ECO_LAYERS.
lassign [split $::env(ENABLE_ECO_LAYERS) -] bottom top
set_routing_layers -signal $bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.25
global_route -congestion_report_file $::env(REPORTS_DIR)/enable_eco_congestion.rpt
set drc_report $::env(REPORTS_DIR)/enable_eco_route_drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report \
    -droute_end_iter 64 -verbose 1
if {[file exists $drc_report] && [file size $drc_report]} {
    error "enable eco route: the router left violations, see $drc_report"
}
set faults [check_wiring -verbose]
if {$faults} {
    error "enable eco route: $faults faults in the wiring (opens, dead ends or rings)"
}

# The held nets' wiring is not written back: only the changed nets' entries
# are taken from this file.
write_def $results/enable_eco_routed.def
