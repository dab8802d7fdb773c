# Clock tree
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

# Buffer the clock port beside its pin, so that the top drives one input and the long wires
# to the tree roots hang on a strong buffer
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
optimize_mirroring

# Find the early sinks, the macro clock pins. The read data registers stay on the register
# tree, where the read path gains the advance.
set early_sinks {}
foreach macro [macro_insts] {
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend early_sinks $iterm
    }
  }
}
# Order them by name: a handle's string holds its address, so a sort of handles follows the memory
# layout, which changes from one machine to another and gave the branch another pin order
set by_name [dict create]
foreach iterm $early_sinks {
  dict set by_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
}
set early_sinks [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
puts "cts: [llength $early_sinks] early sinks at [llength [macro_insts]] macros"
if {[llength $early_sinks] == 0} {
  error "cts: no macro clock pin on $::env(CTS_CLOCK_PORT)"
}

# Take them off the clock, so that the register tree is built without them
foreach iterm $early_sinks {
  $iterm disconnect
}

# Build the register tree
set tree_args [list -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) \
  -apply_ndr $::env(CTS_NDR) \
  -repair_clock_nets]
clock_tree_synthesis {*}$tree_args

# Hang the early sinks on a branch of their own beside the clock port, which the next
# session builds, because a second tree build in one session fails (CTS-0065)
set root_master [[ord::get_db] findMaster $::env(CTS_SRAM_ROOT_BUFFER)]
set branch_root [odb::dbInst_create $block $root_master sram_clock_root]
$branch_root setLocation [expr {$port_x + round($::env(CTS_SRAM_ROOT_OFFSET) * $dbu)}] $port_y
$branch_root setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block sram_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm X] connect $branch_net
foreach iterm $early_sinks {
  $iterm connect $branch_net
}
write_db $build/7_cts_tree.odb
