# ============================================================================
# views.tcl  -  hand-off views of the routed block, one corner a session
# ============================================================================

# One corner is loaded at a time: with several, every timing view would get
# the slow clock-to-output and hide hold at the parent.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_OUT)
set top    $::env(VIEW_TOP)

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)

# The views' constraints have no driving cells, which write_timing_model
# would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_$corner.spef

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
report_checks -path_delay min_max -format end -digits 1 > $out/timing_$corner.txt
