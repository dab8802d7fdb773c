# Top floorplan
source flow/scripts/load.tcl

# Link the netlist over the channel's abstract
read_kit
read_verilog $build/1_synth.v
link_design $::env(SYNTH_TOP)
read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC_TCL)
set_dont_use $::env(KIT_DONT_USE)

# Remove the mapper's buffers and swap in scan flops while no grid exists
remove_buffers
scan_replace

# Size the spine from the top's own cells and its SRAM column
set counts [cell_summary]
set cell_area [dict get $counts cell_area_um2]
set channel [[ord::get_db] findMaster $::env(FLOORPLAN_BLOCK)]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set channel_width [expr {[$channel getWidth] / double($dbu)}]
set channel_height [expr {[$channel getHeight] / double($dbu)}]
set sram [[ord::get_db] findMaster [lindex $::env(MACROS) 0]]
set strip_width [expr {[$sram getHeight] / double($dbu)}]
set gap $::env(FLOORPLAN_CHANNEL_GAP)
set spine_height [expr {2 * $channel_height + $gap}]
set final_cells [expr {$cell_area * (1.0 + $::env(FLOORPLAN_GROWTH))}]
set logic_width [expr {$final_cells / $::env(FLOORPLAN_SPINE_DENSITY) / $spine_height}]
set site_width 0.48
set row_height 3.78
set spine_width [expr {$site_width * ceil(($logic_width + $strip_width + 2 * $::env(MACROS_HALO)) / $site_width)}]
if {[llength $::env(FLOORPLAN_SPINE_WIDTH)] == 1} {
  set derived_spine $spine_width
  set spine_width $::env(FLOORPLAN_SPINE_WIDTH)
  set outline "fixed by settings"
} else {
  set derived_spine $spine_width
  set outline "derived"
}

# Put the ring's room around the 2x2 partitions and the spine
lassign $::env(FLOORPLAN_MARGIN) margin_x margin_y
set core_width [expr {2 * $channel_width + $spine_width}]
set core_height [expr {$row_height * ceil($spine_height / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Report the derivation
set lines [list \
  [format "%-22s %.0f" scan_cell_area_um2 $cell_area] \
  [format "%-22s %.2f" growth_allowance $::env(FLOORPLAN_GROWTH)] \
  [format "%-22s %.2f" spine_density $::env(FLOORPLAN_SPINE_DENSITY)] \
  [format "%-22s %.2f x %.2f" channel_um $channel_width $channel_height] \
  [format "%-22s %.2f" spine_logic_width_um $logic_width] \
  [format "%-22s %.2f" sram_strip_width_um $strip_width] \
  [format "%-22s %.2f" derived_spine_um $derived_spine] \
  [format "%-22s %.2f (%s)" spine_width_um $spine_width $outline] \
  [format "%-22s %.2f" channel_gap_um $gap] \
  [format "%-22s %.2f x %.2f" core_um $core_width $core_height] \
  [format "%-22s %.2f x %.2f" die_um $die_width $die_height]]
write_report $build/2_floorplan.rpt [concat $lines [stage_figures]]

write_db $build/2_floorplan.odb
