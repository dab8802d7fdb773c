# Scan chains by placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set pass_height [expr {$::env(SCAN_PASS_HEIGHT) * $dbu}]

source flow/scripts/scan_common.tcl

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

# Share the flops out in bands from south to north, equal within one flop
set flops [lsort -integer -index 2 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Walk the band east and back west
  set order [serpentine $band $pass_height]

  lappend chains $order
}

# Chain each synchronizer's first stage straight into its second
set chains [pair_synchronizers $chains]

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
