# Channel whose delay model loses one BIST data bit

read_db $::env(ODB)
set block [ord::get_db_block]

# Tie bit 5 of the delay model's BIST write data low, as a stuck-at fault in the macro would
set macro [$block findInst u_delay_model/u_macro]
if {$macro eq "NULL"} {
  error "no macro u_delay_model/u_macro"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_case_tie]
set tie_net [odb::dbNet_create $block bad_case_tie_net]
[$tie findITerm L_LO] connect $tie_net
[$macro findITerm {A_BIST_DIN[5]}] disconnect
[$macro findITerm {A_BIST_DIN[5]}] connect $tie_net
lassign [$macro getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED

write_db $::env(OUT)
