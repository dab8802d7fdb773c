# Scan chains by placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

source flow/scripts/scan_common.tcl

# Find the centre of the scan ports
set port_xs {}
set port_ys {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)] {
    set box [[$block findBTerm [format $port $chain]] getBBox]
    lappend port_xs [$box xCenter]
    lappend port_ys [$box yCenter]
  }
}
set port_x [expr {[tcl::mathop::+ {*}$port_xs] / double([llength $port_xs])}]
set port_y [expr {[tcl::mathop::+ {*}$port_ys] / double([llength $port_ys])}]

# Collect the scan flops with their places and bearings from the ports
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [expr {atan2($y - $port_y, $x - $port_x)}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

# Share the flops out in sectors round the scan ports, from south to north, equal within one flop
# A sector starts at the ports, where a band across the block would first need a lead out to its
# height and back. The ports sit on the west edge, so the bearings run from south to north without
# a wrap.
set flops [lsort -real -index 3 [lsort -integer -index 2 $flops]]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set placement_file $build/scan_placement.txt
set order_file $build/scan_order.txt
set placement [open $placement_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set sector [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Write the sector's ports and its flops' scan pins
  set ports {}
  foreach port [list $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)] {
    set box [[$block findBTerm [format $port $chain]] getBBox]
    lappend ports [$box xCenter] [$box yCenter]
  }
  puts $placement "chain $chain $ports"
  foreach item $sector {
    set inst [lindex $item 0]
    set scan_in [[$inst findITerm SCD] getBBox]
    set output [$inst findITerm Q]
    set pins [list [[$output getBBox] xCenter] [[$output getBBox] yCenter]]
    if {[$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pins [[$load getBBox] xCenter] [[$load getBBox] yCenter]
        }
      }
    }
    puts $placement "flop $chain [$inst getName] [$scan_in xCenter] [$scan_in yCenter] $pins"
  }
}
close $placement

# Order each sector from its scan_in pin to its scan_out pin on pin distances
# The helper runs a nearest-neighbour walk improved by 2-opt and Or-opt, and moves a synchronizer's first
# stage into its second stage's sector, trading places with a plain flop. A hop costs the distance from the
# next SCD pin to the nearest pin of the Q net, which is the wire that the scan connection adds.
puts [exec python3 scripts/scan_order.py --units $dbu $placement_file $order_file]
set chains [lrepeat $chain_count {}]
set source [open $order_file]
foreach line [split [string trim [read $source]] "\n"] {
  lassign [split $line " "] chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan: ordered flop $name is not in the design"
  }
  lset chains $chain [concat [lindex $chains $chain] [list $inst]]
}
close $source
set ordered [tcl::mathop::+ {*}[lmap order $chains {llength $order}]]
if {$ordered != $flop_count} {
  error "scan: $ordered flops ordered, not $flop_count"
}

# Connect enables, chain order, lockup latches and ports
set enable_net [port_load_net $::env(SCAN_ENABLE_PORT)]
set map [open $build/scan_chains.txt w]
set scan_wire 0
set scan_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_load_net [format $::env(SCAN_IN_PORT) $chain]]
  set previous_place [[$block findBTerm [format $::env(SCAN_IN_PORT) $chain]] getBBox]
  set previous_xy [list [$previous_place xCenter] [$previous_place yCenter]]
  foreach inst $order {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    lassign [$inst getLocation] x y
    set scan_wire [expr {$scan_wire + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
    set previous_xy [list $x $y]
    puts $map "$chain [$inst getName]"
  }

  # Hold the last bit for half a cycle in a lockup latch
  set last [lindex $order end]
  set latch [add_lockup scan_lockup_$chain $previous $last]
  [$latch findITerm Q] connect [port_drive_net [format $::env(SCAN_OUT_PORT) $chain]]
  puts $map "$chain [$latch getName]"
  lappend scan_lines [format "%-22s %d flops, first %s, last %s" chain_$chain [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
}
close $map

lappend scan_lines [format "%-22s %d" scan_flops $flop_count]
lappend scan_lines [format "%-22s %.0f" scan_wire_estimate_um [expr {$scan_wire / double($dbu)}]]

# Buffer the enable by placement clusters
source flow/scripts/pat_channel/scan_enable.tcl
set scan_lines [concat $scan_lines $tree_lines]
