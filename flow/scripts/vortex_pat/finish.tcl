# Top fill and final checks
source flow/scripts/load.tcl
source flow/scripts/backend.tcl

# Count only the SRAMs as macros in the advance and the reports, since the channels have no
# macro clock pin
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $::env(FLOORPLAN_BLOCK)} {
      lappend found $inst
    }
  }
  return $found
}
set ::clock_tree_built 1
load_stage $build/9_route.odb
set start [clock seconds]

# Fill the empty sites with plain fill cells, since decap cells break M1.b here
filler_placement $::env(FINISH_FILL_CELLS)
check_placement -verbose
global_connect

# Check the supplies, antennas and route
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_nets [check_antennas -report_file $build/10_final_antennas.rpt]
if {![grt::have_detailed_route [ord::get_db_block]]} {
  error "finish: the database has no detailed route"
}

# Run the router's checker over the filled layout
drt::check_drc -output_file $build/10_final_drc.rpt
set handle [open $build/10_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle

# Write the database, its DEF for streaming and the netlist before extraction, which drops
# the router's patches
write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells $::env(FINISH_FILL_CELLS) $build/10_final.v

# Extract with maximum RC for the slow corner and minimum RC for the fast one
extract_corners $build/10_final {slow fast}
set_propagated_clock [all_clocks]
set extracted [corner_figures]

# Report the stage
set lines [concat [stage_figures] [list "extracted, maximum RC slow and minimum RC fast:"] $extracted [clock_figures] \
  [list [format "%-22s %d" checker_markers $markers] \
    [format "%-22s %d" antenna_nets $antenna_nets] \
    [format "%-22s %.0f" wire_length_um [signal_wire_length]] \
    [format "%-22s %.0f" scan_in_nets_um [signal_wire_length SCD]] \
    [format "%-22s %.0f" scan_enable_nets_um [signal_wire_length SCE]] \
    [format "%-22s %d" runtime_s [expr {[clock seconds] - $start}]]] \
  [list "macro clock advance over the driving registers (ns):"] [advance_lines [macro_advances]]]
write_report $build/10_final.rpt $lines
write_sram_report $build/10_final_sram.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $build/10_final_paths.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $build/10_final_paths.rpt

