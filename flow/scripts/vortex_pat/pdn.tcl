# Top power grid
source flow/scripts/load.tcl
load_stage $build/3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect cell, SRAM and channel supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Ring with TopMetal2 north and south and TopMetal1 east and west
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $::env(PDN_RING_WIDTH) \
  -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET)

# Rails, spine TopMetal1 and die-wide TopMetal2 straps
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
  -spacing $::env(PDN_TM1_SPACING) -offset $::env(PDN_TM1_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) -pitch $::env(PDN_TM2_PITCH) \
  -offset $::env(PDN_TM2_OFFSET) -extend_to_core_ring
# Keep each rail's via stack to a few columns under the 10 um straps, since a full-width stack on
# every rail cuts every Metal2 and Metal4 track beneath, half the spine's north-south routing
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each channel's TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name channel -macro -cells $::env(FLOORPLAN_BLOCK) -grid_over_boundary
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}

# Lay Metal5 over the upright SRAMs' Metal4 supply bars
source flow/scripts/sram_grid.tcl

pdngen

# Make three TopMetal2 taps per rail on each of the ring's north and south sides
set tap_length $::env(PDN_TAP_LENGTH)
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
  }
  set sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getWireShapeType] ne "RING"} {
        continue
      }
      if {[$box getDX] > [$box getDY]} {
        lappend sides $box
      }
    }
  }
  if {[llength $sides] != 2} {
    error "$net_name: expected two TopMetal2 ring sides, found [llength $sides]"
  }
  foreach side $sides {
    foreach fraction {0.25 0.5 0.75} {
      set center [expr {[$side xMin] + round($fraction * [$side getDX])}]
      set half [expr {round($tap_length * $dbu / 2.0)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$side getTechLayer] [expr {$center - $half}] [$side yMin] \
        [expr {$center + $half}] [$side yMax]
      $pin setPlacementStatus FIRM
    }
  }
  puts "taps $net_name: [llength [$bterm getBPins]] pins on TopMetal2"
}

# Measure TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um over a run of 50 um
set lines {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set violations 0
set closest {}
foreach a $lines {
  foreach b $lines {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$by0 < $ay1 || ($by0 == $ay1 && $bx0 <= $ax0)} {
      continue
    }
    set overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set gap [expr {$by0 - $ay1}]
    if {$overlap <= $run || max($ay1 - $ay0, $by1 - $by0) <= $wide} {
      continue
    }
    if {$closest eq {} || $gap < $closest} {
      set closest $gap
    }
    if {$gap < $wide} {
      incr violations
      puts [format "TM2.bR: lines at y %.2f and %.2f are %.2f um apart over %.1f um" \
        [expr {$ay0 / double($dbu)}] [expr {$by0 / double($dbu)}] [expr {$gap / double($dbu)}] [expr {$overlap / double($dbu)}]]
    }
  }
}
if {$violations > 0} {
  error "TM2.bR: $violations TopMetal2 pairs closer than 5 um"
}
set tm2_line [format "%-22s %.2f um between wide parallel TopMetal2 lines (5.00 needed)" tm2_br_closest [expr {$closest / double($dbu)}]]
puts $tm2_line

# Check that every supply reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_report $build/4_pdn.rpt [concat [stage_figures] [list $tm2_line]]
write_db $build/4_pdn.odb
