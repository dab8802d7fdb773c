# Channel with a clock gate whose test enable is tied low

read_db $::env(ODB)
set block [ord::get_db_block]

# Tie the test enable of the delay line's clock gate low, so its flops stop in shift
set gate [$block findInst u_code_delay/u_delay_line_gate/u_icg]
if {$gate eq "NULL"} {
  error "no clock gate u_code_delay/u_delay_line_gate/u_icg"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_case_tie]
set tie_net [odb::dbNet_create $block bad_case_tie_net]
[$tie findITerm L_LO] connect $tie_net
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect $tie_net
lassign [$gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED

write_db $::env(OUT)
