# Global route
source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source flow/scripts/pin_diodes.tcl
set ::clock_tree_built 1
load_stage $build/7_cts.odb
set start [clock seconds]

# Put diodes beside the macros' pins before the router sees the nets
add_pin_diodes
detailed_placement
global_connect

# Route globally with the layer adjustments
source flow/scripts/route_layers.tcl
pin_access
# The router writes its congestion report only while edges overflow, so an old report is
# deleted before every call
set congestion_file $build/8_groute_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -verbose -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $congestion_file
estimate_parasitics -global_routing
set routed_figures {}
foreach line [concat [corner_figures] [congestion_figures $congestion_file]] {
  lappend routed_figures "first_$line"
}
if {[file exists $congestion_file]} {
  file rename -force $congestion_file $build/8_groute_congestion_first.rpt
}

# Repair slew, capacitance and fanout on the routed wires
repair_design -max_utilization $::env(GRT_MAX_UTILIZATION) -slew_margin $::env(GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
optimize_mirroring
file delete -force $congestion_file
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS) \
  -max_utilization $::env(GRT_MAX_UTILIZATION)
set before_hold [inst_names]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_utilization $::env(GRT_MAX_UTILIZATION)
set hold_cells [added_insts $before_hold]
global_route -start_incremental
add_pin_diodes
detailed_placement
optimize_mirroring
file delete -force $congestion_file
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file

# Protect long nets with diodes
set before_diodes [inst_names]
repair_antennas $::env(GRT_DIODE_CELL) -iterations $::env(GRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN) -allow_congestion
set diodes [added_insts $before_diodes]
# Mirror cells last: every detailed placement returns cells to their row's orientation
if {[info commands scan_flip] ne ""} {
  global_route -start_incremental
  scan_flip
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
}
check_placement -verbose
global_connect
check_antennas -report_file $build/8_groute_antennas.rpt
estimate_parasitics -global_routing

# Report the stage
set lines [concat [stage_figures] [congestion_figures $congestion_file] \
  [list "after global route, before repair:"] $routed_figures \
  [list "after repair:"] [corner_figures] [clock_figures] \
  [list [format "%-22s %d" hold_cells_added [llength $hold_cells]] \
    [format "%-22s %d" pin_diodes [llength [lsearch -all -glob [inst_names] pin_diode_*]]] \
    [format "%-22s %d" diodes_added [llength $diodes]] \
    [format "%-22s %d" runtime_s [expr {[clock seconds] - $start}]]]]
write_report $build/8_groute.rpt $lines
write_sram_report $build/8_groute_sram.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $build/8_groute_paths.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $build/8_groute_paths.rpt

write_guides $build/8_groute.guide
write_db $build/8_groute.odb
