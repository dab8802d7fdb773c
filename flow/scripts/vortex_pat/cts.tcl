# Top clock tree
source flow/scripts/load.tcl
source flow/scripts/backend.tcl
load_stage $build/6_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm $::env(CTS_CLOCK_PORT)]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Buffer the clock port beside its pin
set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)] clock_input]
$input_buffer setLocation $port_x $port_y
$input_buffer setPlacementStatus PLACED
set clock_net [odb::dbNet_create $block clock_input_net]
$clock_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_net
}
[$input_buffer findITerm A] connect $port_net
[$input_buffer findITerm X] connect $clock_net
detailed_placement

# Take the SRAM clock pins and the channels' clock pins off the clock. Each SRAM is clocked
# ahead of its driving registers on a branch of its own, and the channels behind their own
# tree's latency on one more, so none of them joins the register tree.
set branches [dict create channel {}]
set sram_count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $::env(FLOORPLAN_BLOCK)} {
    set kind channel
  } else {
    set kind sram[incr sram_count]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      dict lappend branches $kind $iterm
    }
  }
}
dict for {kind sinks} $branches {
  puts "cts: [llength $sinks] clock pins on the $kind branch"
  if {[llength $sinks] == 0} {
    error "cts: no $kind clock pin on $::env(CTS_CLOCK_PORT)"
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
}

# Build the register trees of every clock
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) \
  -apply_ndr $::env(CTS_NDR) \
  -repair_clock_nets

# Hang each branch on a root buffer beside the clock port, for the next session to build
set root_master [[ord::get_db] findMaster $::env(CTS_SRAM_ROOT_BUFFER)]
set offset [expr {round($::env(CTS_SRAM_ROOT_OFFSET) * $dbu)}]
set step 1
dict for {kind sinks} $branches {
  set root [odb::dbInst_create $block $root_master ${kind}_clock_root]
  $root setLocation [expr {$port_x + $step * $offset}] $port_y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${kind}_clock]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $net
  foreach iterm $sinks {
    $iterm connect $net
  }
  incr step
}
write_db $build/7_cts_tree.odb
