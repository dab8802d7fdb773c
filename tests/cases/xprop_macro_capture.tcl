# Channel whose delay model read data skips the test bypass

read_db $::env(ODB)
set block [ord::get_db_block]

# Feed one read data flop straight from the macro output, so a capture takes an unknown
set flop [$block findInst {u_delay_model/rdata\[0\]$_DFFE_PN0P_}]
set macro [$block findInst u_delay_model/u_macro]
if {$flop eq "NULL" || $macro eq "NULL"} {
  error "no u_delay_model read data flop or macro"
}
set output [[$macro findITerm {A_DOUT[0]}] getNet]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $output

write_db $::env(OUT)
