# Hand-off views of the routed block
source flow/scripts/load.tcl
source flow/scripts/backend.tcl
set views $build/views
file mkdir $views
set top $::env(SYNTH_TOP)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# Read the kit at one corner only, so that every arc of the model is that corner's
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef [concat $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
# Hardened blocks with their models at the same corner, so that the level's model has the arcs of
# ports whose paths end in a block
set libraries [dict create \
  slow [concat $::env(KIT_SLOW_LIB) $::env(MACRO_SLOW_LIBS) $::env(BLOCK_SLOW_LIBS)] \
  typ [concat $::env(KIT_TYP_LIB) $::env(MACRO_TYP_LIBS) $::env(BLOCK_TYP_LIBS)] \
  fast [concat $::env(KIT_FAST_LIB) $::env(MACRO_FAST_LIBS) $::env(BLOCK_FAST_LIBS)]]
define_corners $corner
foreach lib [dict get $libraries $corner] {
  read_liberty -corner $corner $lib
}
read_db $build/$::env(VIEWS_DB)
set ::clock_tree_built 1
set ::TIMING_MODE $mode
# A timing model is written from the constraints without their port drivers: write_timing_model
# would count the clock port's driving cell into every arc, which shows the top a hold margin
# that the block does not have, and the top drives the ports itself. The mode's SDC keeps them.
if {$::env(VIEWS_WHAT) eq "model"} {
  rename set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
}
read_sdc $::env(FLOW_SDC)
if {$::env(VIEWS_WHAT) eq "model"} {
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}

# Write the mode's constraints as the tool reads them, with the tree's latencies resolved
if {$::env(VIEWS_WHAT) eq "sdc"} {
  write_sdc -no_timestamp $views/${top}_$mode.sdc
  puts "views: wrote ${top}_$mode.sdc"
  exit
}

# Extract at the corner's RC
extract_corners $views/$top $corner

# Leave the port drivers out of the model's arcs, since the top drives the ports itself. This is the
# model as the tool writes it, without the level's on-chip variation: the models step corrects it
# from the level's sign-off timing into views/${top}_$corner.lib.
set_input_transition 0.0 [all_inputs]
file mkdir $views/raw
write_timing_model -library_name ${top}_$corner -cell_name $top $views/raw/${top}_$corner.lib
puts "views: wrote raw/${top}_$corner.lib and ${top}_$corner.spef"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells $::env(FINISH_FILL_CELLS) $views/$top.v
  puts "views: wrote $top.lef and $top.v"
}
