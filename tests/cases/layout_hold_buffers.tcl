# Channel with hold buffers over a tenth of its cell area

read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the cell area outside macros and fill
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Add delay cells named as the hold repair names its own until they are 12% of the cell area
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
set count [expr {int(ceil(0.12 * $cell_area / (1.0 - 0.12) / $area))}]
set core [$block getCoreArea]
set x [$core xMin]
set y [$core yMin]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master hold_bad_case$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "layout_hold_buffers: $count delay cells of $area um2 added to $cell_area um2 of cells"

write_db $::env(OUT)
