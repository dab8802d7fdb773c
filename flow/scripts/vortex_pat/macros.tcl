# Top partitions, SRAMs and pins
source flow/scripts/load.tcl
load_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
suppress_message PPL 70

# Place an instance by its lower left corner in microns
proc put_macro {inst orientation x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Find the instances of a master, in name order
proc find_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Put the channels 2x2 around the spine, each mirrored from the NE master
set channels [find_instances $::env(FLOORPLAN_BLOCK)]
if {[llength $channels] != 4} {
  error "expected four $::env(FLOORPLAN_BLOCK) instances, found [llength $channels]"
}
set master [[lindex $channels 0] getMaster]
set channel_width [expr {[$master getWidth] / double($dbu)}]
set channel_height [expr {[$master getHeight] / double($dbu)}]
set gap $::env(FLOORPLAN_CHANNEL_GAP)
set east_x [expr {$core_urx - $channel_width}]
set north_y [expr {$core_lly + $channel_height + $gap}]
foreach {name orientation x y} [list \
    u_ch0 R180 $core_llx $core_lly \
    u_ch1 MY $core_llx $north_y \
    u_ch2 R0 $east_x $north_y \
    u_ch3 MX $east_x $core_lly] {
  put_macro [$block findInst $name] $orientation $x $y
}
set spine_llx [expr {$core_llx + $channel_width}]
set spine_urx $east_x
set middle_y [expr {$core_lly + $channel_height + $gap / 2.0}]

# Stand the ping-pong SRAMs upright near the east side, pins facing west, one each side of the mid-line.
# Keep them clear of the east channels' ports, since a strip facing those ports leaves them only the
# halo and Metal5 to reach the spine.
set reach 0.0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set reach [expr {max($reach, [[$mterm getBBox] yMax] / double($dbu))}]
  }
}
set port_reach [expr {$gap / 2.0 + $reach}]
set halo $::env(MACROS_HALO)
set srams [find_instances [lindex $::env(MACROS) 0]]
set strip_width [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set strip_length [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_x [expr {$spine_urx - $halo - $strip_width}]
set row_height 3.78
set sram_gap [expr {max($::env(MACROS_SRAM_GAP) / 2.0, $port_reach + $::env(MACROS_SRAM_CLEARANCE))}]
set north_sram_y [expr {$core_lly + $row_height * ceil(($middle_y + $sram_gap - $core_lly) / $row_height)}]
set south_sram_y [expr {$core_lly + $row_height * floor(($middle_y - $sram_gap - $strip_length - $core_lly) / $row_height)}]
put_macro [lindex $srams 0] R270 $sram_x $north_sram_y
put_macro [lindex $srams 1] R270 $sram_x $south_sram_y

# Keep rows clear of the partitions and SRAMs
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep cells out of each routing channel's mouth at the spine, where the stream or samples, the
# nearest channel ports and the spine's own north-south wires meet, so that repeaters and port
# logic leave those tracks to the routes
set mouth $::env(MACROS_MOUTH_LENGTH)
set gap_south [expr {$core_lly + $channel_height}]
set gap_north [expr {$gap_south + $gap}]
create_blockage -region [list [expr {$spine_llx - $mouth}] $gap_south $spine_llx $gap_north]
create_blockage -region [list $spine_urx $gap_south [expr {$spine_urx + $mouth}] $gap_north]

# Keep the spine's logic out of the rest of each routing channel too. Repair may still put repeaters
# there, but the placer had drawn MBIST logic just past the east mouth, and the stream's routes then
# overflowed the channel (run 34).
create_blockage -soft -region [list $core_llx $gap_south [expr {$spine_llx - $mouth}] $gap_north]
create_blockage -soft -region [list [expr {$spine_urx + $mouth}] $gap_south $core_urx $gap_north]

# Place a list of ports along an edge from a start, at a pitch
proc place_ports {patterns edge layer start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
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
  set position $start
  set index 0
  foreach name [lsort -dictionary -unique $names] {
    set pin_layer [lindex $layer [expr {$index % [llength $layer]}]]
    incr index
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $pin_layer -location $location -pin_size $::env(PINS_SIZE) \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Samples west and AXI east, centred on the mid-line channel
set pitch $::env(PINS_PITCH)
set sample_ports [list smp_*]
set count 0
foreach bterm [$block getBTerms] {
  if {[string match smp_* [$bterm getName]]} {
    incr count
  }
}
place_ports $sample_ports west $::env(PINS_LAYER) [expr {$middle_y - $count * $pitch / 2.0}] $pitch
set count 0
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]]} {
    incr count
  }
}
set axis_pitch $::env(PINS_AXIS_PITCH)
place_ports m_axis_* east $::env(PINS_LAYER) [expr {$middle_y - $count * $axis_pitch / 2.0}] $axis_pitch

# APB, TAP, scan, clocks and resets south, across the spine from west to east
set x [expr {$spine_llx + $::env(PINS_SOUTH_OFFSET)}]
foreach group $::env(PINS_SOUTH_GROUPS) {
  set start $x
  set x [place_ports [split $group ,] south $::env(PINS_SOUTH_LAYER) $x $pitch]
  puts [format "pins %-40s x %.2f to %.2f" $group $start [expr {$x - $pitch}]]
  set x [expr {$x + $::env(PINS_GROUP_GAP)}]
}
if {$x > $spine_urx} {
  error "south ports run past the spine to x = $x"
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# Report
set lines {}
foreach inst [concat $channels $srams] {
  set box [$inst getBBox]
  lappend lines [format "%-10s %-32s %-5s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
lappend lines [format "%-22s %.2f to %.2f" spine_x_um $spine_llx $spine_urx]
lappend lines [format "%-22s %.2f" channel_port_reach_um $port_reach]
lappend lines [format "%-22s %.2f" sram_gap_um [expr {$north_sram_y - $south_sram_y - $strip_length}]]
write_report $build/3_macros.rpt [concat $lines [stage_figures]]

write_db $build/3_macros.odb
