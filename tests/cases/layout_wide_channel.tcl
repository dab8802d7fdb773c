# Top with a north channel moved 20 um away from its south neighbour

read_db $::env(ODB)
set block [ord::get_db_block]

# Move u_ch1 north by 20 um
set channel [$block findInst u_ch1]
if {$channel eq "NULL"} {
  error "no partition u_ch1"
}
set step [expr {20 * [$block getDbUnitsPerMicron]}]
lassign [$channel getLocation] x y
$channel setPlacementStatus PLACED
$channel setLocation $x [expr {$y + $step}]
$channel setPlacementStatus FIRM

write_db $::env(OUT)
