# ============================================================================
# save_layout.tcl  -  DEF and netlist of a saved database
# ============================================================================

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)

# The netlist leaves out cells without logic (taps, fill), which neither the
# equivalence check nor a simulation reads.
if {[info exists ::env(LAYOUT_NETLIST)]} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
}
