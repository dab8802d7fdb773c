# Channel floorplan with a turned SRAM and a stray port

read_db $::env(ODB)
set block [ord::get_db_block]

# Turn the phase model so that its pins face the far edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}

# Move one sample port to the north edge
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
place_pin -pin_name smp_valid -layer Metal4 -location [list $middle [expr {[$die yMax] / double($units)}]] \
  -pin_size {0.3 0.6} -force_to_die_boundary

write_db $::env(OUT)
