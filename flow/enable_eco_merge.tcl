# ============================================================================
# enable_eco_merge.tcl  -  the changed layout as the variant's last stage
# ============================================================================

# The edited DEF, with the changed nets' new wiring spliced in, is read
# into a database of its own. Every other cell, net and wire comes through
# the DEF unchanged: written and read again, the DEF of the base is
# identical byte for byte.
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $results/enable_eco.def

set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        puts "enable eco merge: net [$net getName] has no wiring"
        incr open
    }
}
if {$open} {
    error "enable eco merge: $open nets without wiring"
}
write_db $results/6_1_fill.odb
