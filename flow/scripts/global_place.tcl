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
# legalises them). Global placement leaves them bunched at heights of its own,
# and every bit then runs along the pin edge, so each cell is put at the mean
# height of the macro pins that it reaches through the wrapper's small nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(GPL_WRAPPER_STRIP) * $dbu)}]
set halo [expr {round($::env(MACROS_HALO) * $dbu)}]
set fanout_limit $::env(GPL_WRAPPER_FANOUT)

# Average a list of numbers
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the wrapper cells on the small nets of a cell
proc wrapper_neighbours {cell wrapper limit} {
  set found {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [string match $wrapper/* [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

foreach macro [$block getInsts] {
  if {![string match RM_* [[$macro getMaster] getName]]} {
    continue
  }
  set wrapper [file dirname [$macro getName]]
  set box [$macro getBBox]
  set east [expr {[$box xMin] - $halo}]

  # Find the heights of the macro pins on each wrapper cell's nets
  set heights [dict create]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    set pin_box [$pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $macro && [string match $wrapper/* [$cell getName]]} {
        dict lappend heights $cell $pin_y
      }
    }
  }
  set direct [dict size $heights]

  # Give the other wrapper cells, level by level, the heights of their placed
  # neighbours
  set wrapper_cells {}
  foreach cell [$block getInsts] {
    if {$cell ne $macro && [string match $wrapper/* [$cell getName]]} {
      lappend wrapper_cells $cell
    }
  }
  set levels 0
  set added 1
  while {$added > 0} {
    set next [dict create]
    foreach cell $wrapper_cells {
      if {[dict exists $heights $cell]} {
        continue
      }
      foreach neighbour [wrapper_neighbours $cell $wrapper $fanout_limit] {
        if {[dict exists $heights $neighbour]} {
          dict lappend next $cell [mean [dict get $heights $neighbour]]
        }
      }
    }
    set added [dict size $next]
    set heights [dict merge $heights $next]
    incr levels
  }

  # Move the cells into the strip
  set moved 0
  foreach cell [$block getInsts] {
    if {$cell eq $macro || ![string match $wrapper/* [$cell getName]] || [$cell isFixed]} {
      continue
    }
    lassign [$cell getLocation] x y
    set master [$cell getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[dict exists $heights $cell]} {
      set y [expr {round([mean [dict get $heights $cell]] - $height / 2.0)}]
    }
    set x [expr {min(max($x, $east - $strip), $east - $width)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    $cell setLocation $x $y
    incr moved
  }
  puts "strip $wrapper: $moved cells beside [$macro getName], $direct on its pins, [expr {[dict size $heights] - $direct}] more in $levels levels"
}
estimate_parasitics -placement

# Stitch the scan chains in placement order
set scan_lines [list "scan chains not stitched at this level"]
if {$::env(SCAN_STITCH_SCRIPT) ne ""} {
  source $::env(SCAN_STITCH_SCRIPT)
  global_connect
  estimate_parasitics -placement
}

# Share each tie cell among up to GPL_TIE_FANOUT loads that lie together
# repair_tie_fanout gives every load a tie of its own, which costs a cell a pin. Groups are cut by
# halving across the longer side, and the kept tie moves to its group's centre.
set tie_lines {}
if {[info exists ::env(GPL_TIE_FANOUT)] && $::env(GPL_TIE_FANOUT) > 1} {
  proc split_ties {items fanout} {
    set count [llength $items]
    if {$count <= $fanout} {
      return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set items [lsort -integer -index $axis [lsort -dictionary -index 3 $items]]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set first [expr {round($count * double($groups / 2) / $groups)}]
    return [concat [split_ties [lrange $items 0 [expr {$first - 1}]] $fanout] \
      [split_ties [lrange $items $first end] $fanout]]
  }
  foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set loads {}
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $cell} {
        continue
      }
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      lappend ties $inst
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set box [$iterm getBBox]
          lappend loads [list $iterm [$box xCenter] [$box yCenter] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set groups [split_ties $loads $::env(GPL_TIE_FANOUT)]
    set kept 0
    foreach group $groups {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {round([mean $xs])}]
      set y [expr {round([mean $ys])}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] tie_shared_${cell}_$kept]
      set net [odb::dbNet_create $block tie_shared_${cell}_${kept}_net]
      [$tie findITerm $port] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr kept
    }
    foreach inst $ties {
      set net [[$inst findITerm $port] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    lappend tie_lines [format "%-22s %d loads on %d cells, was %d" ${cell}_shared [llength $loads] $kept [llength $ties]]
  }
  global_connect
  estimate_parasitics -placement
}

set lines [concat [stage_figures] [timing_figures] $scan_lines $tie_lines]
write_report $build/5_global_place.rpt $lines
write_db $build/5_global_place.odb
