# Deliberate fault for the macro pin hold check: a buffer under the name of
# a synthesized logic cell is put between the address mux and one table
# macro's address pin. FAULT_MACRO names the macro: copy A's way0_half0, or
# its word 0 in the 256x32 derivative.
set block  $::layout_block
set macro  [$block findInst $::env(FAULT_MACRO)]
if {$macro eq "NULL"} {
    error "no macro $::env(FAULT_MACRO) in this layout"
}
set pin    [$macro findITerm {addr_in[3]}]
set old    [$pin getNet]
set master [[$block getDataBase] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master u_copy_a.u_table._9813_]
if {$buffer eq "NULL"} {
    error "the fault cell u_copy_a.u_table._9813_ exists in this layout already"
}
set new    [odb::dbNet_create $block u_copy_a.u_table._9814_]
$pin disconnect
$pin connect $new
[$buffer findITerm A] connect $old
[$buffer findITerm Y] connect $new
