# Deliberate fault for the macro pin hold check: a delay cell under the name
# of a synthesized logic cell is put in front of the cell that drives one
# table macro's enable pin where that cell is a repeater, so that it stands
# behind the repeater, and in front of the pin itself where the mux drives
# it. FAULT_MACRO names the macro: copy B's way1_half0, or its word 0 in the
# 256x32 derivative.
set block  $::layout_block
set macro  [$block findInst $::env(FAULT_MACRO)]
if {$macro eq "NULL"} {
    error "no macro $::env(FAULT_MACRO) in this layout"
}
set driver NULL
foreach iterm [[[$macro findITerm ce_in] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
set inputs {}
foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
        lappend inputs $iterm
    }
}
if {[llength $inputs] == 1} {
    set pin [lindex $inputs 0]
} else {
    set pin [$macro findITerm ce_in]
}
set old    [$pin getNet]
set master [[$block getDataBase] findMaster HB1xp67_ASAP7_75t_R]
set delay  [odb::dbInst_create $block $master u_copy_b._9686_]
if {$delay eq "NULL"} {
    error "the fault cell u_copy_b._9686_ exists in this layout already"
}
set new    [odb::dbNet_create $block u_copy_b._9687_]
$pin disconnect
$pin connect $new
[$delay findITerm A] connect $old
[$delay findITerm Y] connect $new
