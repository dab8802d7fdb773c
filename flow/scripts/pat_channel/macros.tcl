# Channel macros and pins
source flow/scripts/load.tcl
load_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the one instance of a macro master
proc find_macro {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master, found [llength $found]"
  }
  return [lindex $found 0]
}

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Place a macro by its lower left corner in microns
proc put_macro {inst orientation x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Stand the strips upright with their pins facing west
set delay_model [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist]
set waveform [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist]
set phase_model [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist]
set strip_width [expr {[[$phase_model getMaster] getHeight] / double($dbu)}]
set orientation R270

# Put the outer column flush with the east edge, delay model south and waveform north
set outer_x [expr {$core_urx - $strip_width}]
set waveform_length [expr {[[$waveform getMaster] getWidth] / double($dbu)}]
put_macro $delay_model $orientation $outer_x $core_lly
put_macro $waveform $orientation $outer_x [expr {$core_ury - $waveform_length}]

# Put the phase model at least one column gap west of it, a set number of rows
# above the south edge (centred when none is set). Its pin edge is moved west
# to lie near the east end of a global-route tile, because a tile that holds the
# pins and lies almost wholly over the macro has no Metal2 to Metal4 capacity,
# and every pin then overflows at its first edge.
set tile $::env(MACROS_ROUTE_TILE)
set pin_offset $::env(MACROS_PIN_TILE_OFFSET)
set nominal_x [expr {$outer_x - $::env(MACROS_COLUMN_GAP) - $strip_width}]
set inner_x [expr {$tile * floor(($nominal_x - $pin_offset) / $tile) + $pin_offset}]
set phase_length [expr {[[$phase_model getMaster] getWidth] / double($dbu)}]
set row_height 3.78
if {$::env(MACROS_INNER_SOUTH_ROWS) eq ""} {
  set inner_y [expr {$core_lly + $row_height * round(($core_ury - $core_lly - $phase_length) / 2.0 / $row_height)}]
} else {
  set inner_y [expr {$core_lly + $row_height * $::env(MACROS_INNER_SOUTH_ROWS)}]
}
put_macro $phase_model $orientation $inner_x $inner_y

# Keep rows clear of the strips and their pin edges
set halo $::env(MACROS_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Thin out the pocket between the outer strips, whose cells can reach the logic
# only across the phase model on Metal5
set pocket_south [expr {$core_lly + [[$delay_model getMaster] getWidth] / double($dbu) + $halo}]
set pocket_north [expr {$core_ury - $waveform_length - $halo}]
create_blockage -region [list [expr {$outer_x - $halo}] $pocket_south $core_urx $pocket_north] \
  -max_density $::env(MACROS_POCKET_DENSITY) -soft

# Keep other logic out of the gap between the columns, which holds the outer
# wrappers' cells (moved there after global placement) and their pin wiring
create_blockage -region [list [expr {$inner_x + $strip_width}] $inner_y $outer_x [expr {$inner_y + $phase_length}]] -soft

# Place a group of ports upward from a height
proc place_group {patterns y pitch} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  foreach name [lsort -dictionary -unique $names] {
    place_pin -pin_name $name -layer $::env(PINS_LAYER) -location [list 0 $y] \
      -pin_size $::env(PINS_SIZE) -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

suppress_message PPL 70

# Put every port on the west edge, grouped by interface from the south end
set pitch $::env(PINS_PITCH)
set gap $::env(PINS_GROUP_GAP)
set y [expr {$core_lly + $::env(PINS_SOUTH_OFFSET)}]
foreach group $::env(PINS_GROUPS) {
  set patterns [split $group ,]
  set start $y
  set y [place_group $patterns $y $pitch]
  puts [format "pins %-40s y %.2f to %.2f" $group $start [expr {$y - $pitch}]]
  set y [expr {$y + $gap}]
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# Report
set lines {}
foreach inst [list $delay_model $waveform $phase_model] {
  set box [$inst getBBox]
  lappend lines [format "%-28s %-32s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach {name inst} [list delay_model $delay_model waveform $waveform] {
  set box [$inst getBBox]
  set low [expr {max([$box yMin] / double($dbu), $inner_y + $phase_length + $halo)}]
  set high [expr {min([$box yMax] / double($dbu), $inner_y - $halo)}]
  set open [expr {max(0.0, [$box yMax] / double($dbu) - $low) + max(0.0, $high - [$box yMin] / double($dbu))}]
  lappend lines [format "%-22s %.0f%% of %s's pin edge" open_pin_edge [expr {100.0 * $open / ([$box getDY] / double($dbu))}] $name]
}
lappend lines [format "%-22s %.2f" column_gap_um [expr {$outer_x - $inner_x - $strip_width}]]
foreach {name x} [list inner_pin_edge $inner_x outer_pin_edge $outer_x] {
  lappend lines [format "%-22s %.2f (%.2f into its tile)" $name $x [expr {fmod($x, $tile)}]]
}
lappend lines [format "%-22s %d" ports [llength [$block getBTerms]]]
lappend lines [format "%-22s %.2f" pins_top_um [expr {$y - $gap - $pitch}]]
write_report $build/3_macros.rpt [concat $lines [stage_figures]]

write_db $build/3_macros.odb
