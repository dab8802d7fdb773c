# Scan stitching helpers

# Find the net that a port drives behind its input buffer
proc port_load_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm X] getNet]
    }
  }
  return $net
}

# Cut a net free of its driver, deleting a tie that drives nothing else
proc cut_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
}

# Find the net that should feed an output port, in front of its buffer
proc port_drive_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    [$block findBTerm $name] connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      set net [$input getNet]
      break
    }
  }
  cut_driver $net
  return $net
}

# Add a lockup latch that takes a bit from a net and opens on the low phase of a flop's clock
proc add_lockup {name data_net flop} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# Order placed cells east and back west in an even number of passes from south to north
proc serpentine {items pass_height} {
  if {[llength $items] == 0} {
    return {}
  }
  set items [lsort -integer -index 2 $items]
  set height [expr {[lindex $items end 2] - [lindex $items 0 2]}]
  set passes [expr {2 * max(1, round($height / (2.0 * $pass_height)))}]
  set per_pass [expr {int(ceil([llength $items] / double($passes)))}]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set slice [lrange $items [expr {$pass * $per_pass}] [expr {($pass + 1) * $per_pass - 1}]]
    if {$pass % 2 == 0} {
      set slice [lsort -integer -index 1 $slice]
    } else {
      set slice [lsort -integer -decreasing -index 1 $slice]
    }
    foreach item $slice {
      lappend order [lindex $item 0]
    }
  }
  return $order
}
