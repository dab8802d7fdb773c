# Placement repair and legalisation
source flow/scripts/load.tcl
load_stage $build/5_global_place.odb
estimate_parasitics -placement
set before [timing_figures]

# Repair slew, capacitance and fanout
repair_design -max_utilization $::env(PLACE_MAX_UTILIZATION) -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH)

# Legalise
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -setup_margin $::env(PLACE_SETUP_MARGIN) \
  -max_utilization $::env(PLACE_MAX_UTILIZATION)
if {[info exists ::env(PLACE_SCAN_REORDER)] && $::env(PLACE_SCAN_REORDER) ne ""} {
  source $::env(PLACE_SCAN_REORDER)
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set placed [timing_figures]

# Estimate congestion with the global router
source flow/scripts/route_layers.tcl
set congestion_file $build/6_place_congestion.rpt
global_route -allow_congestion -verbose -skip_large_fanout_nets $::env(PLACE_ROUTE_SKIP_FANOUT) \
  -congestion_iterations $::env(PLACE_ROUTE_ITERATIONS) -congestion_report_file $congestion_file
estimate_parasitics -global_routing

# Report figures, worst paths by unit and the named budget paths
set lines [concat [stage_figures] [congestion_figures $congestion_file] \
  [list "before repair, placement parasitics:"] $before \
  [list "after repair, placement parasitics:"] $placed \
  [list "after repair, global-route parasitics:"] [timing_figures]]
lappend lines "(ideal clocks; unit slacks and paths below use global-route parasitics)"
set lines [concat $lines [unit_slacks]]
write_report $build/6_place.rpt $lines
report_checks -path_delay max -group_path_count 10 -format end > $build/6_place_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $build/6_place_paths.rpt
foreach {unit budget} $::env(PLACE_BUDGET_UNITS) {
  report_unit_path $unit $budget $build/6_place_$unit.rpt
}

write_db $build/6_place.odb
