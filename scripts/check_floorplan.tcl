# Floorplan and scan check

# Read the arguments
set level $::env(LEVEL)
set database $::env(ODB)
set stage global
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set settings_file flow/$level.mk
if {[info exists ::env(SETTINGS)]} {
  set settings_file $::env(SETTINGS)
}
if {$level ni {pat_channel vortex_pat} || $stage ni {global placed final}} {
  puts "check_floorplan: LEVEL must be pat_channel or vortex_pat, STAGE global, placed or final"
  exit 2
}

set passed 0
set failed 0
set opened 0

# Read the open items of this level
# A row 'check_floorplan/LEVEL/ITEM reason' in signoff/pending keeps a known miss open instead of failing.
set open_items [dict create]
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^check_floorplan/$level/(\\S+)\\s+(.*\\S)" $line -> item reason]} {
      dict set open_items $item $reason
    }
  }
  close $handle
}

# Record one verdict
proc verdict {name good detail} {
  if {[dict exists $::open_items $name]} {
    dict set ::open_items $name used
    if {$good} {
      incr ::failed
      puts "FAIL $name: passes, so its row in signoff/pending must go: $detail"
    } else {
      incr ::opened
      puts "open $name: $detail"
    }
  } elseif {$good} {
    incr ::passed
    puts "pass $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Read the flow settings of the level
proc read_settings {file} {
  set values [dict create]
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $handle
  return $values
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    return ""
  }
  return [dict get $::settings $name]
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

# Name the die edge that a box lies on
proc edge_of {box} {
  set die [$::block getDieArea]
  set reach [expr {$::units * 1.0}]
  set sides {}
  if {[$box xMin] - [$die xMin] <= $reach} { lappend sides west }
  if {[$die xMax] - [$box xMax] <= $reach} { lappend sides east }
  if {[$box yMin] - [$die yMin] <= $reach} { lappend sides south }
  if {[$die yMax] - [$box yMax] <= $reach} { lappend sides north }
  if {[llength $sides] != 1} {
    return none
  }
  return [lindex $sides 0]
}

proc opposite {side} {
  return [dict get {west east east west south north north south} $side]
}

# Name the side of a macro that its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set rect [$iterm getBBox]
    if {!$count} {
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$rect xMin])}]
      set y0 [expr {min($y0, [$rect yMin])}]
      set x1 [expr {max($x1, [$rect xMax])}]
      set y1 [expr {max($y1, [$rect yMax])}]
    }
    incr count
  }
  if {!$count} {
    return none
  }
  set reach [expr {$::units * 1.0}]
  set sides {}
  if {$x1 - [$box xMin] <= $reach} { lappend sides west }
  if {[$box xMax] - $x0 <= $reach} { lappend sides east }
  if {$y1 - [$box yMin] <= $reach} { lappend sides south }
  if {[$box yMax] - $y0 <= $reach} { lappend sides north }
  if {[llength $sides] != 1} {
    return none
  }
  return [lindex $sides 0]
}

# Follow a clock pin back to its port, counting inversions
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none 0]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted % 2}]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list none 0]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list [$inst getName] 0]
    }
    switch -glob $cell {
      sg13g2_inv_* { incr inverted; set next A }
      sg13g2_buf_* { set next A }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set next CLK }
      default { return [list none 0] }
    }
    set net [[$inst findITerm $next] getNet]
  }
  return [list none 0]
}

# Step along a scan link through buffers and inverters
proc chain_sinks {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        }
      } elseif {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_dllrq_* $cell] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace one chain from its scan input port
proc trace_chain {port} {
  set elements {}
  set net [[$::block findBTerm $port] getNet]
  for {set step 0} {$step < 200000} {incr step} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      return [list $elements "[llength $sinks] scan sinks after [llength $elements] elements"]
    }
    set sink [lindex $sinks 0]
    lappend elements $sink
    switch [lindex $sink 0] {
      port {
        return [list $elements ""]
      }
      block {
        set inst [lindex $sink 1]
        set output [string map {scan_in scan_out} [lindex $sink 2]]
        set net [[$inst findITerm $output] getNet]
      }
      default {
        set inst [lindex $sink 1]
        set net [[$inst findITerm Q] getNet]
      }
    }
  }
  return [list $elements "no end after $step elements"]
}

# Estimate the wire that a scan sink adds to its net
proc half_perimeter {boxes} {
  if {![llength $boxes]} {
    return 0
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc pin_boxes {net {skip ""}} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} continue
    set rect [$iterm getBBox]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    lappend boxes [list $x $y $x $y]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Run the checks, failing on any error
set crashed [catch {
  # Read the database and the settings
  puts "check_floorplan: $level, $stage database $database"
  if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
  }
  if {![file exists $settings_file]} {
    puts "FAIL settings: $settings_file does not exist"
    exit 1
  }
  set settings [read_settings $settings_file]
  read_db $database
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]

  # Sort the instances
  set macros {}
  set blocks {}
  set cells {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[string match RM_* [$master getName]]} {
        lappend macros $inst
      } else {
        lappend blocks $inst
      }
      continue
    }
    if {[$master isFiller]} continue
    lappend cells $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst [concat $macros $blocks] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }

  # Check the outline
  if {$level eq "pat_channel"} {
    set aspect [expr {$core_height / $core_width}]
    verdict outline/aspect [expr {abs($aspect - 1.5) <= 0.015}] \
      [format "core %.1f x %.1f um, height %.3f times the width (1.5 required)" $core_width $core_height $aspect]
    verdict settings/aspect [expr {[setting FLOORPLAN_ASPECT] ne "" && abs([setting FLOORPLAN_ASPECT] - 1.5) < 1e-6}] \
      "FLOORPLAN_ASPECT = '[setting FLOORPLAN_ASPECT]' (1.5 required)"
  }

  # Check the utilization
  # A placed database lacks the clock tree and repair buffers, which add up to a fifth of the cell area, so only
  # a final one is held to 56% within half a point.
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {$level eq "pat_channel"} {
    if {$stage eq "final"} {
      set low 55.5
      set high 56.5
    } else {
      set low 44.0
      set high 58.0
    }
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
      [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), %.1f to %.1f allowed" $utilization $cell_area $macro_area $low $high]
    verdict settings/utilization [expr {[setting FLOORPLAN_UTILIZATION] ne "" && abs([setting FLOORPLAN_UTILIZATION] - 0.56) < 1e-6}] \
      "FLOORPLAN_UTILIZATION = '[setting FLOORPLAN_UTILIZATION]' (0.56 required)"
  } else {
    puts [format "note utilization: %.1f%% of the core" $utilization]
  }

  # Check that every macro lies legally
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}
  foreach inst [concat $macros $blocks] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other [concat $macros $blocks] {
      if {$other eq $inst || [$other getName] <= $name} continue
      set rect [$other getBBox]
      if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  verdict macros/legal [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength [concat $macros $blocks]] macros fixed inside the core, apart and on the grid"}]

  # Check the keep-outs around the macros
  # The flow cuts the rows around each SRAM by its halo, so no row may reach into that ring, nor any cell once
  # the cells are legalized (global placement still lets them overlap it).
  set halo_setting [setting MACROS_HALO]
  set problems {}
  if {![string is double -strict $halo_setting] || $halo_setting <= 0} {
    lappend problems "MACROS_HALO = '$halo_setting' is no positive width"
    set halo_setting 0
  }
  set halo [expr {round($halo_setting * $units)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set inside 0
    foreach cell [expr {$stage eq "global" ? {} : $cells}] {
      set rect [$cell getBBox]
      if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
        incr inside
      }
    }
    set rows 0
    foreach row [$block getRows] {
      set rect [$row getBBox]
      if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
        incr rows
      }
    }
    if {$inside || $rows} {
      lappend problems "$inside cells and $rows rows inside the halo of [$inst getName]"
    }
  }
  verdict macros/keepout [expr {[llength $macros] && ![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "no row or cell within $halo_setting um of any of [llength $macros] SRAMs"}]

  # Check the port sides
  set port_sides [dict create]
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend unplaced [$bterm getName]
      continue
    }
    set side [edge_of [lindex [[lindex $pins 0] getBoxes] 0]]
    dict lappend port_sides $side [$bterm getName]
  }
  verdict ports/placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a pin[expr {[llength $unplaced] ? " ([lrange $unplaced 0 4])" : ""}]"

  if {$level eq "pat_channel"} {
    # Every port faces the spine, and the SRAM strips stand on the opposite edge
    set spine_side none
    set most 0
    dict for {side names} $port_sides {
      if {[llength $names] > $most} {
        set most [llength $names]
        set spine_side $side
      }
    }
    set stray {}
    dict for {side names} $port_sides {
      if {$side ne $spine_side} {
        lappend stray {*}$names
      }
    }
    verdict ports/side [expr {$spine_side ne "none" && ![llength $stray]}] \
      "$most ports on the $spine_side edge, [llength $stray] elsewhere[expr {[llength $stray] ? " ([lrange $stray 0 4])" : ""}]"

    # Ports of one interface stay together along the edge
    set along [expr {$spine_side in {west east} ? "y" : "x"}]
    set spans [dict create]
    foreach name [expr {$spine_side eq "none" ? {} : [dict get $port_sides $spine_side]}] {
      set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
      set position [expr {$along eq "y" ? [$box yMin] : [$box xMin]}]
      switch -glob $name {
        smp_* - code_* { set group samples }
        obs_* { set group observables }
        reg_* { set group registers }
        mbist_* { set group mbist }
        scan_* - test_mode { set group scan }
        default { set group clock }
      }
      if {[dict exists $spans $group]} {
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
      } else {
        dict set spans $group [list $position $position]
      }
    }
    set mixed {}
    dict for {group span} $spans {
      dict for {other range} $spans {
        if {$other eq $group} continue
        foreach position $range {
          if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
            lappend mixed "$other inside $group"
          }
        }
      }
    }
    verdict ports/groups [expr {[dict size $spans] && ![llength $mixed]}] \
      [expr {[llength $mixed] ? [join [lsort -unique $mixed] "; "] : "[dict size $spans] interfaces in separate stretches of the edge"}]

    # The SRAMs stand upright on the far edge, pins toward the logic, the 256x64 inside
    set far_side [expr {$spine_side eq "none" ? "none" : [opposite $spine_side]}]
    set problems {}
    set columns [dict create]
    foreach inst $macros {
      set box [$inst getBBox]
      set name [$inst getName]
      set cell [[$inst getMaster] getName]
      set upright [expr {$far_side in {west east} ? [$box getDY] > [$box getDX] : [$box getDX] > [$box getDY]}]
      if {!$upright} {
        lappend problems "$name ([$inst getOrient]) does not stand along the $far_side edge"
      }
      set side [pin_side $inst]
      if {$side ne $spine_side} {
        lappend problems "$name ([$inst getOrient]) has its pins on its $side side, away from the logic"
      }
      switch $far_side {
        east { set depth [expr {[$core xMax] - [$box xMax]}] }
        west { set depth [expr {[$box xMin] - [$core xMin]}] }
        north { set depth [expr {[$core yMax] - [$box yMax]}] }
        south { set depth [expr {[$box yMin] - [$core yMin]}] }
        default { set depth 0 }
      }
      dict set columns $cell [microns $depth]
    }
    if {[dict size $columns] == 3} {
      set inner [dict get $columns RM_IHPSG13_1P_256x64_c2_bm_bist]
      set outer_a [dict get $columns RM_IHPSG13_1P_256x32_c2_bm_bist]
      set outer_b [dict get $columns RM_IHPSG13_1P_256x48_c2_bm_bist]
      if {abs($outer_a - $outer_b) > 1.0 || $outer_a >= $inner} {
        lappend problems [format "columns: 256x32 at %.1f um, 256x48 at %.1f um, 256x64 at %.1f um from the far edge" $outer_a $outer_b $inner]
      }
      if {min($outer_a, $outer_b) > 50.0} {
        lappend problems [format "the outer column stands %.1f um off the far edge" [expr {min($outer_a, $outer_b)}]]
      }
    } else {
      lappend problems "[dict size $columns] kinds of SRAM, 3 expected"
    }
    verdict macros/placement [expr {![llength $problems]}] \
      [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "3 upright strips on the $far_side edge, pins toward the logic, 256x64 in the inner column"}]
  } else {
    # Samples west, AXI4-Stream east, APB, TAP, scan, clocks and resets south
    set wanted [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      switch -glob $name {
        smp_* { dict set wanted $name west }
        m_axis_* { dict set wanted $name east }
        default { dict set wanted $name south }
      }
    }
    set stray {}
    dict for {side names} $port_sides {
      foreach name $names {
        if {[dict get $wanted $name] ne $side} {
          lappend stray "$name on $side"
        }
      }
    }
    verdict ports/side [expr {![llength $stray]}] \
      [expr {[llength $stray] ? [join [lrange $stray 0 5] "; "] : "samples west, stream east, the rest south"}]

    # Four channels 2x2, mirrored about the spine and the mid-line
    set places [dict create u_ch0 {south west R0 MY} u_ch1 {north west MX R180} u_ch2 {north east R0 MY} u_ch3 {south east MX R180}]
    set problems {}
    set boxes [dict create]
    foreach inst $blocks {
      dict set boxes [$inst getName] $inst
    }
    if {[lsort [dict keys $boxes]] ne {u_ch0 u_ch1 u_ch2 u_ch3}} {
      lappend problems "blocks [lsort [dict keys $boxes]], u_ch0 to u_ch3 expected"
    } else {
      set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
      set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
      foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
        set inst [dict get $boxes $name]
        set box [$inst getBBox]
        lassign [dict get $places $name] row column
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($row eq "north") != ($y > $middle_y) || ($column eq "east") != ($x > $middle_x)} {
          lappend problems "$name is not in the $row $column quarter"
        }
      }
      # Mirror images share an orientation class
      set east_orient [[dict get $boxes u_ch2] getOrient]
      set mirror [dict create R0 MY MY R0 MX R180 R180 MX]
      foreach {west east} {u_ch1 u_ch2 u_ch0 u_ch3} {
        set want [dict get $mirror [[dict get $boxes $east] getOrient]]
        if {[[dict get $boxes $west] getOrient] ne $want} {
          lappend problems "$west ([[dict get $boxes $west] getOrient]) is not $east ([[dict get $boxes $east] getOrient]) mirrored about the spine"
        }
      }
      foreach {south north} {u_ch0 u_ch1 u_ch3 u_ch2} {
        set want [dict get {R0 MX MX R0 MY R180 R180 MY} [[dict get $boxes $north] getOrient]]
        if {[[dict get $boxes $south] getOrient] ne $want} {
          lappend problems "$south ([[dict get $boxes $south] getOrient]) is not $north ([[dict get $boxes $north] getOrient]) mirrored about the mid-line"
        }
      }
      # Channels between north and south partitions are at most 30 um
      foreach {south north} {u_ch0 u_ch1 u_ch3 u_ch2} {
        set gap [microns [expr {[[[dict get $boxes $north] getBBox] yMin] - [[[dict get $boxes $south] getBBox] yMax]}]]
        if {$gap > 30.0 || $gap < 0.0} {
          lappend problems [format "%s to %s: %.1f um channel" $south $north $gap]
        }
      }
    }
    verdict blocks/placement [expr {![llength $problems]}] \
      [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "u_ch0 to u_ch3 2x2, mirrored, with channels of 30 um at most"}]

    # The spine's SRAMs stand upright
    set problems {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box getDY] <= [$box getDX]} {
        lappend problems "[$inst getName] ([$inst getOrient]) lies flat"
      }
    }
    verdict macros/placement [expr {[llength $macros] == 2 && ![llength $problems]}] \
      [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] upright SRAMs in the spine, 2 required"}]
  }

  # Check that every supply pin is connected
  set open 0
  set example ""
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr open
        set example "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict supply/connected [expr {!$open}] "$open supply pins off their net $example"

  # Check the supply pins and grid layers
  if {$level eq "pat_channel"} {
    set pin_layer TopMetal1
    set grid_layers {Metal1 Metal5 TopMetal1}
  } else {
    set pin_layer TopMetal2
    set grid_layers {Metal1 TopMetal1 TopMetal2}
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      verdict supply/$net_name 0 "no net $net_name"
      continue
    }
    set layers [dict create]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
    set used [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && ![$box isVia]} {
          dict incr used [[$box getTechLayer] getName]
        }
      }
    }
    set pin_count [expr {[dict exists $layers $pin_layer] ? [dict get $layers $pin_layer] : 0}]
    set missing {}
    foreach layer $grid_layers {
      if {![dict exists $used $layer]} {
        lappend missing $layer
      }
    }
    set extra {}
    foreach layer [dict keys $used] {
      if {$layer ni $grid_layers && $layer ni {Metal2 Metal3 Metal4}} {
        lappend extra $layer
      }
    }
    if {$level eq "vortex_pat"} {
      # Six taps a rail, three on the north edge and three on the south
      set north 0
      set south 0
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $pin_layer} continue
            set side [edge_of $box]
            if {$side eq "north"} { incr north }
            if {$side eq "south"} { incr south }
          }
        }
      }
      verdict supply/$net_name/taps [expr {$north == 3 && $south == 3}] "$north taps north, $south south on $pin_layer, 3 and 3 required"
    }
    verdict supply/$net_name/layers [expr {$pin_count > 0 && ![llength $missing] && ![llength $extra]}] \
      "$pin_count pins on $pin_layer, grid on [lsort [dict keys $used]], missing [list $missing], not allowed [list $extra]"
  }

  # Check the signal layers of the ports and the settings
  if {$level eq "pat_channel"} {
    set top_layer Metal5
  } else {
    set top_layer TopMetal1
  }
  set allowed [lrange {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} 0 [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} $top_layer]]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $allowed} {
          lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict ports/layers [expr {![llength $high]}] \
    [expr {[llength $high] ? [join [lrange $high 0 4] "; "] : "every signal pin on Metal1 to $top_layer"}]
  set layer_settings [dict filter $settings key ROUTE_*_LAYERS]
  set wrong {}
  dict for {name value} $layer_settings {
    set highest [lindex [split $value -] end]
    if {$highest ne $top_layer} {
      lappend wrong "$name = '$value'"
    }
  }
  verdict settings/routing [expr {[dict size $layer_settings] && ![llength $wrong]}] \
    [expr {![dict size $layer_settings] ? "no ROUTE_*_LAYERS setting (up to $top_layer required)" : [llength $wrong] ? "[join $wrong {; }] (up to $top_layer required)" : "[dict keys $layer_settings] reach up to $top_layer"}]

  # Trace the scan chains
  set chains [dict create]
  set trace_problems {}
  for {set k 0} {$k < 8} {incr k} {
    set port "scan_in\[$k\]"
    if {[$block findBTerm $port] eq "NULL"} {
      lappend trace_problems "no port $port"
      continue
    }
    lassign [trace_chain $port] elements problem
    if {$problem ne ""} {
      lappend trace_problems "chain $k: $problem"
    } elseif {[lindex $elements end 1] ne "scan_out\[$k\]"} {
      lappend trace_problems "chain $k ends on [lindex $elements end 1]"
    }
    dict set chains $k $elements
  }
  verdict chains/traced [expr {![llength $trace_problems]}] \
    [expr {[llength $trace_problems] ? [join [lrange $trace_problems 0 3] "; "] : "8 chains from scan_in to scan_out"}]

  # Every scan flop sits in exactly one chain
  set chained [dict create]
  dict for {k elements} $chains {
    foreach element $elements {
      if {[lindex $element 0] eq "flop"} {
        dict incr chained [[lindex $element 1] getName]
      }
    }
  }
  set loose 0
  set twice 0
  foreach inst $cells {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![dict exists $chained [$inst getName]]} {
      incr loose
    } elseif {[dict get $chained [$inst getName]] > 1} {
      incr twice
    }
  }
  set plain 0
  foreach inst $cells {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  verdict chains/coverage [expr {!$loose && !$twice && !$plain && [dict size $chained]}] \
    "[dict size $chained] scan flops chained, $loose left out, $twice in two chains, $plain flops without scan"

  # No synchronizer first stage feeds anything but its second stage
  set problems {}
  foreach inst $cells {
    if {![string match *stage1_q* [$inst getName]]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength [lsort -unique $loads]] != 1} {
      lappend problems "[$inst getName] feeds [llength [lsort -unique $loads]] cells"
    }
  }
  verdict chains/synchronizers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "every synchronizer first stage feeds only its second stage"}]

  # Split each chain into segments at its lockup latches
  set segment_lengths {}
  set problems {}
  dict for {k elements} $chains {
    set length 0
    set previous_root ""
    set order {}
    set lengths {}
    set seen_rising 0
    foreach element $elements {
      switch [lindex $element 0] {
        flop {
          incr length
          lassign [clock_root [[lindex $element 1] findITerm CLK]] root inverted
          if {$previous_root ne "" && $root ne $previous_root} {
            lappend problems "chain $k changes from $previous_root to $root without a lockup latch"
          }
          if {$inverted && $seen_rising} {
            lappend problems "chain $k has a falling-edge flop after a rising-edge one"
          }
          if {!$inverted} {
            set seen_rising 1
          }
          set previous_root $root
        }
        lockup {
          lappend lengths $length
          set length 0
          set previous_root ""
        }
        block {
          if {$length} {
            lappend problems "chain $k enters [[lindex $element 1] getName] from a flop, not a lockup latch"
          }
          lappend order [[lindex $element 1] getName]
          set previous_root ""
        }
        port {
          lappend lengths $length
        }
      }
    }
    dict set segment_lengths $k $lengths
    if {$level eq "pat_channel"} {
      if {[llength $lengths] != 2 || [lindex $lengths end] != 0} {
        lappend problems "chain $k is not one segment ending in a lockup latch (segments $lengths)"
      }
    } else {
      if {$order ne {u_ch0 u_ch1 u_ch2 u_ch3}} {
        lappend problems "chain $k passes [join $order {, }]"
      }
      if {[lindex $lengths end] != 1} {
        lappend problems "chain $k ends on [lindex $lengths end] flops after u_ch3, 1 expected"
      }
    }
  }
  verdict chains/structure [expr {[dict size $chains] == 8 && ![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 4] "; "] : "lockup latches at every change of clock tree and at each exit"}]

  # Segments are balanced
  if {![llength $trace_problems]} {
    set totals {}
    dict for {k lengths} $segment_lengths {
      if {$level eq "pat_channel"} {
        lappend totals [lindex $lengths 0]
      } else {
        lappend totals [expr {[tcl::mathop::+ {*}$lengths]}]
      }
    }
    set shortest [tcl::mathfunc::min {*}$totals]
    set longest [tcl::mathfunc::max {*}$totals]
    verdict chains/balance [expr {$longest - $shortest <= 1}] "top or channel segments of $shortest to $longest flops, one flop of spread allowed"
  } else {
    verdict chains/balance 0 "the chains could not be traced"
  }

  # Estimate the scan share of the wire
  set total_wire 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set total_wire [expr {$total_wire + [half_perimeter [pin_boxes $net]]}]
  }
  set scan_wire 0
  dict for {k elements} $chains {
    foreach element $elements {
      if {[lindex $element 0] ni {flop lockup}} continue
      set inst [lindex $element 1]
      set input [$inst findITerm [expr {[lindex $element 0] eq "flop" ? "SCD" : "D"}]]
      set net [$input getNet]
      set with [half_perimeter [pin_boxes $net]]
      set without [half_perimeter [pin_boxes $net $input]]
      set scan_wire [expr {$scan_wire + $with - $without}]
    }
  }
  if {$total_wire > 0} {
    set share [expr {100.0 * $scan_wire / $total_wire}]
    verdict chains/wire [expr {$share < 8.0}] [format "scan links add %.1f%% of the half-perimeter wire (estimate, under 8%% required)" $share]
  } else {
    verdict chains/wire 0 "no wire to measure"
  }
} message]
if {$crashed} {
  verdict run 0 "the check stopped: $message"
}

# Rows that name no item of this check are errors too
dict for {item reason} $open_items {
  if {$reason ne "used"} {
    verdict pending/$item 0 "signoff/pending names check_floorplan/$level/$item, which this check does not have"
  }
}

puts "check_floorplan: $passed checks passed, $failed failed, $opened open"
if {$failed} {
  exit 1
}
exit 0
