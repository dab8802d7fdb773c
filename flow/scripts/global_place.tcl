# Global placement and scan stitching
source flow/scripts/load.tcl
load_stage $build/4_pdn.odb

# Spread tie cells over their loads
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 10 $library/$cell/$port
}

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $::env(GPL_PORT_BUFFER)

# Place globally, timing driven
global_placement -density $::env(GPL_DENSITY) -timing_driven {*}$::env(GPL_ARGS)

# Pull each SRAM wrapper's cells into a strip along its macro's west pin edge, so
# that the read registers sit beside the read data pins (detailed placement
# legalises them)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(GPL_WRAPPER_STRIP) * $dbu)}]
set halo [expr {round($::env(MACROS_HALO) * $dbu)}]
foreach macro [$block getInsts] {
  if {![string match RM_* [[$macro getMaster] getName]]} {
    continue
  }
  set wrapper [file dirname [$macro getName]]
  set box [$macro getBBox]
  set east [expr {[$box xMin] - $halo}]
  set moved 0
  foreach cell [$block getInsts] {
    if {$cell eq $macro || ![string match $wrapper/* [$cell getName]] || [$cell isFixed]} {
      continue
    }
    lassign [$cell getLocation] x y
    set width [[$cell getMaster] getWidth]
    set x [expr {min(max($x, $east - $strip), $east - $width)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$cell getMaster] getHeight])}]
    $cell setLocation $x $y
    incr moved
  }
  puts "strip $wrapper: $moved cells beside [$macro getName]"
}
estimate_parasitics -placement

# Stitch the scan chains in placement order
set scan_lines [list "scan chains not stitched at this level"]
if {$::env(SCAN_STITCH_SCRIPT) ne ""} {
  source $::env(SCAN_STITCH_SCRIPT)
  global_connect
  estimate_parasitics -placement
}

set lines [concat [stage_figures] [timing_figures] $scan_lines]
write_report $build/5_global_place.rpt $lines
write_db $build/5_global_place.odb
