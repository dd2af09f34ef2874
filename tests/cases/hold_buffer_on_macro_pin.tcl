# Deliberate fault for the macro pin hold check: a hold buffer is put
# between the address logic and one table macro's address pin.
set block  [ord::get_db_block]
set macro  [$block findInst u_copy_a.u_table.way0_half0.u_macro]
set pin    [$macro findITerm {addr_in[3]}]
set old    [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master hold_selftest]
set new    [odb::dbNet_create $block hold_selftest_net]
$pin disconnect
$pin connect $new
[$buffer findITerm A] connect $old
[$buffer findITerm Y] connect $new
