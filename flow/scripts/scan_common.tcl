# Scan stitching procedures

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
      set inner [$input getNet]
      cut_driver $inner
      return $inner
    }
  }

  # Give a port that synthesis tied off a buffer of its own, as every other port has
  cut_driver $net
  set port [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(GPL_PORT_BUFFER)] ${port}_port_buffer]
  set inner [odb::dbNet_create $block ${port}_port_data]
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $inner
  set box [[$block findBTerm $name] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

# Add a lockup latch that takes a bit from a net and opens on the low phase of a flop's clock
proc add_lockup {name data_net flop} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_high]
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

# Put each synchronizer's first stage right before its second stage in the chains
# A first stage elsewhere would also feed the next scan flop and break the synchronizer's structure.
# A first stage whose second stage lies in another chain trades places with a plain flop there, so
# the chain lengths stay as they were.
proc pair_synchronizers {chains} {
  set chain_count [llength $chains]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach inst [lindex $chains $chain] {
      if {![string match *stage1_q* [$inst getName]]} {
        continue
      }
      set second_name [string map {stage1_q stage2_q} [$inst getName]]

      # Find the chain of the second stage
      set second_chain -1
      for {set other 0} {$other < $chain_count} {incr other} {
        foreach candidate [lindex $chains $other] {
          if {[$candidate getName] eq $second_name} {
            set second_chain $other
            set second $candidate
          }
        }
      }
      if {$second_chain < 0} {
        error "scan: no scan flop $second_name after [$inst getName]"
      }

      # Trade the first stage for a plain flop of the second stage's chain
      set first_chain -1
      for {set other 0} {$other < $chain_count} {incr other} {
        if {[lsearch -exact [lindex $chains $other] $inst] >= 0} {
          set first_chain $other
        }
      }
      if {$first_chain != $second_chain} {
        set target [lindex $chains $second_chain]
        set plain ""
        foreach candidate $target {
          if {![string match *stage?_q* [$candidate getName]]} {
            set plain $candidate
            break
          }
        }
        if {$plain eq ""} {
          error "scan: no plain flop to trade for [$inst getName]"
        }
        set source [lindex $chains $first_chain]
        set source [lreplace $source [lsearch -exact $source $inst] [lsearch -exact $source $inst] $plain]
        set target [lreplace $target [lsearch -exact $target $plain] [lsearch -exact $target $plain]]
        lset chains $first_chain $source
        lset chains $second_chain [linsert $target 0 $inst]
      }

      # Move the first stage to just before the second
      set order [lindex $chains $second_chain]
      set order [lreplace $order [lsearch -exact $order $inst] [lsearch -exact $order $inst]]
      set order [linsert $order [lsearch -exact $order $second] $inst]
      lset chains $second_chain $order
    }
  }
  return $chains
}
