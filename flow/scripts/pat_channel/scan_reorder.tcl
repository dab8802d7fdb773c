# Scan chains ordered again on the legal placement
# The chains are stitched at global placement, and legalisation and repair then move the flops. Each
# chain keeps its flops and is ordered again from the placed pins, so the lengths stay as stitched.
source flow/scripts/scan_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk each chain in the netlist from its scan_in port to its lockup latch
# The netlist, not the chain map, is read, since a placement run again finds the map of the
# previous run. The walk goes through the buffers that repair_design put on long scan hops.
proc scan_successor {net} {
  set next ""
  set latch ""
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        set next $inst
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        set latch $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $next $latch]
}

set map_file $build/scan_chains.txt
set members [dict create]
set latches [dict create]
set entries [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [port_load_net [format $::env(SCAN_IN_PORT) $chain]]
  dict set entries $chain $net
  while {1} {
    lassign [scan_successor $net] next latch
    if {$next eq ""} {
      if {$latch ne ""} {
        dict set latches $chain $latch
      }
      break
    }
    dict lappend members $chain $next
    set net [[$next findITerm Q] getNet]
  }
  if {![dict exists $latches $chain] || ![dict exists $members $chain]} {
    error "scan_reorder: chain $chain does not run from its scan_in port to a lockup latch"
  }
}

# Write each chain's ports and its flops' pins
# The Q net's other scan pins are left out, since they move with the new order.
set placement_file $build/scan_reorder_placement.txt
set order_file $build/scan_reorder.txt
set placement [open $placement_file w]
foreach chain [lsort -integer [dict keys $members]] {
  set ports {}
  foreach port [list $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)] {
    set box [[$block findBTerm [format $port $chain]] getBBox]
    lappend ports [$box xCenter] [$box yCenter]
  }
  puts $placement "chain $chain $ports"
  foreach inst [dict get $members $chain] {
    set scan_in [[$inst findITerm SCD] getBBox]
    set output [$inst findITerm Q]
    set pins [list [[$output getBBox] xCenter] [[$output getBBox] yCenter]]
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} {
        continue
      }
      if {[dict exists $latches $chain] && [$load getInst] eq [dict get $latches $chain]} {
        continue
      }
      lappend pins [[$load getBBox] xCenter] [[$load getBBox] yCenter]
    }
    puts $placement "flop $chain [$inst getName] [$scan_in xCenter] [$scan_in yCenter] $pins"
  }
}
close $placement
puts [exec python3 scripts/scan_order.py --units $dbu $placement_file $order_file]

# Read the new order and check that every chain keeps its flops
set orders [dict create]
set source [open $order_file]
foreach line [split [string trim [read $source]] "\n"] {
  lassign [split $line " "] chain name
  dict lappend orders $chain [$block findInst $name]
}
close $source
foreach chain [dict keys $members] {
  set before [lsort [lmap inst [dict get $members $chain] {$inst getName}]]
  set after [lsort [lmap inst [dict get $orders $chain] {$inst getName}]]
  if {$before ne $after} {
    error "scan_reorder: chain $chain changed its flops"
  }
}

# Connect each chain in its new order, from the scan_in net to the lockup latch
set map [open $map_file w]
foreach chain [lsort -integer [dict keys $orders]] {
  set previous [dict get $entries $chain]
  foreach inst [dict get $orders $chain] {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $map "$chain [$inst getName]"
  }

  # Move the lockup latch and its tie to the new last flop, on that flop's clock
  set last [lindex [dict get $orders $chain] end]
  set latch [dict get $latches $chain]
  set data [$latch findITerm D]
  $data disconnect
  $data connect $previous
  set gate [$latch findITerm GATE_N]
  $gate disconnect
  $gate connect [[$last findITerm CLK] getNet]
  lassign [$last getLocation] x y
  foreach inst [list $latch [$block findInst [$latch getName]_tie]] {
    if {$inst ne "NULL"} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  puts $map "$chain [$latch getName]"
}
close $map

# Remove the buffers that the new order left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "scan_reorder: $removed buffers without loads removed"
puts "scan_reorder: [dict size $orders] chains ordered again on the legal placement"
