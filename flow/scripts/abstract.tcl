# Abstract views of a placed block
source flow/scripts/load.tcl
set corner $::env(ABSTRACT_CORNER)

# Read the kit at one corner only, so that every arc is that corner's
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set libraries [dict create \
  slow [concat $::env(KIT_SLOW_LIB) $::env(MACRO_SLOW_LIBS)] \
  typ [concat $::env(KIT_TYP_LIB) $::env(MACRO_TYP_LIBS)] \
  fast [concat $::env(KIT_FAST_LIB) $::env(MACRO_FAST_LIBS)]]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $build/6_place.odb
# Read the constraints without their port drivers, which write_timing_model would count into
# every arc, the clock port's too
rename set_driving_cell ::abstract_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename ::set_driving_cell {}
rename ::abstract_set_driving_cell ::set_driving_cell
source $::env(KIT_RC_TCL)
estimate_parasitics -placement

# Leave the port drivers out of the model's arcs
set_input_transition 0.0 [all_inputs]

write_timing_model -library_name $::env(SYNTH_TOP)_$corner -cell_name $::env(SYNTH_TOP) \
  $build/$::env(SYNTH_TOP)_$corner.lib

# Write the LEF once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$::env(SYNTH_TOP).lef
}
