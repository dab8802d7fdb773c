# Upright SRAM supply grid

# Find the height of a strip's top Metal4 bar of a net above its south edge
proc bar_height {master net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {[$master getWidth] / double($dbu)}]
  set lowest_x {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal4"} {
        continue
      }
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$lowest_x eq {} || $center < $lowest_x} {
        set lowest_x $center
      }
    }
  }
  # R270 maps the master's x to the height below the strip's north end
  return [expr {$length - $lowest_x}]
}

# Lay Metal5 over a share of each SRAM master's bars, aligned to its northern pairs
set width $::env(PDN_M5_WIDTH)
set pitch $::env(PDN_M5_PITCH)
foreach master_name $::env(MACROS) {
  set master [[ord::get_db] findMaster $master_name]
  set ground [bar_height $master VSS!]
  set power [bar_height $master VDD!]
  set offset [expr {fmod($ground, $pitch)}]
  if {$offset < $width} {
    set offset [expr {$offset + $pitch}]
  }
  set spacing [expr {$power - $ground - $width}]
  puts [format "grid %s: Metal5 VSS at %.3f, spacing %.3f, pitch %.2f" $master_name $offset $spacing $pitch]
  define_pdn_grid -name $master_name -macro -cells $master_name -grid_over_boundary \
    -halo $::env(MACROS_HALO)
  add_pdn_stripe -grid $master_name -layer Metal5 -width $width -pitch $pitch \
    -offset $offset -spacing $spacing -starts_with GROUND
  add_pdn_connect -grid $master_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $master_name -layers {Metal4 TopMetal1}
  add_pdn_connect -grid $master_name -layers {Metal5 TopMetal1}
}
