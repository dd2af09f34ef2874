# ============================================================================
# check_session.tcl  -  a saved layout loaded for one of the flow's checks
# ============================================================================

foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
if {[file extension $::env(CHECK_LAYOUT)] eq ".odb"} {
    read_db $::env(CHECK_LAYOUT)
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_LAYOUT)
}
source $::env(CHECK_SCRIPT)
