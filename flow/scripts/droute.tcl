# Detailed route
source flow/scripts/load.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
load_stage $build/8_groute.odb
set start [clock seconds]

# Refuse a global route that overflows or misses setup by more than the settings allow
set overflow [report_value $build/8_groute.rpt route_overflow]
set setup [report_value $build/8_groute.rpt setup_wns_slow_ns]
if {$overflow > $::env(DRT_OVERFLOW_LIMIT)} {
  error "droute: the global route overflows by $overflow, so detailed routing is not started"
}
if {$setup < $::env(DRT_SETUP_LIMIT)} {
  error "droute: setup slack $setup ns at global route is below $::env(DRT_SETUP_LIMIT) ns"
}

# Route in detail on the signal layers
source flow/scripts/route_layers.tcl
set route_args [list -output_drc $build/9_route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Mend antennas and route the changed nets again
set diodes 0
for {set round 1} {$round <= $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas]
  puts "droute: antenna round $round, $violations nets violate"
  if {$violations == 0} {
    break
  }
  set before [inst_names]
  repair_antennas $::env(GRT_DIODE_CELL) -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  incr diodes [llength [added_insts $before]]
  detailed_route {*}$route_args
}
check_antennas -report_file $build/9_route_antennas.rpt
set markers [drt::detailed_route_num_drvs]

# Report the stage, with slack from global-route parasitics until extraction
estimate_parasitics -global_routing
set lines [concat [stage_figures] [corner_figures] \
  [list [format "%-22s %d" route_markers $markers] \
    [format "%-22s %d" antenna_nets [check_antennas]] \
    [format "%-22s %d" diodes_added $diodes] \
    [format "%-22s %.0f" wire_length_um [signal_wire_length]] \
    [format "%-22s %d" runtime_s [expr {[clock seconds] - $start}]]]]
write_report $build/9_route.rpt $lines

write_db $build/9_route.odb
