# Floorplan
source flow/scripts/load.tcl

# Link the netlist
read_kit
read_verilog $build/1_synth.v
link_design $::env(SYNTH_TOP)
read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC_TCL)
set_dont_use $::env(KIT_DONT_USE)

# Remove the mapper's buffers before sizing the outline
remove_buffers

# Swap flops for scan flops while no grid exists
scan_replace

# Derive the core from the measured area
set counts [cell_summary]
set cell_area [dict get $counts cell_area_um2]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
set growth $::env(FLOORPLAN_GROWTH)
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set final_cells [expr {$cell_area * (1.0 + $growth) + $::env(FLOORPLAN_EXTRA_UM2)}]
set core_target [expr {($final_cells + $macro_area) / $utilization}]
set site_width 0.48
set row_height 3.78
set derived_width [expr {$site_width * ceil(sqrt($core_target / $aspect) / $site_width)}]
set derived_height [expr {$row_height * ceil($aspect * $derived_width / $row_height)}]

# Take a frozen outline from the settings when it is given
if {[llength $::env(FLOORPLAN_CORE_SIZE)] == 2} {
  lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
  set outline "fixed by settings"
} else {
  set core_width $derived_width
  set core_height $derived_height
  set outline "derived"
}
lassign $::env(FLOORPLAN_MARGIN) margin_x margin_y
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
set expected [expr {100.0 * ($final_cells + $macro_area) / ($core_width * $core_height)}]
set lines [list \
  [format "%-22s %.0f" scan_cell_area_um2 $cell_area] \
  [format "%-22s %.2f" growth_allowance $growth] \
  [format "%-22s %.0f" extra_cells_um2 $::env(FLOORPLAN_EXTRA_UM2)] \
  [format "%-22s %.0f" final_cell_area_um2 $final_cells] \
  [format "%-22s %.0f" macro_area_um2 $macro_area] \
  [format "%-22s %.2f" target_utilization $utilization] \
  [format "%-22s %.0f" core_target_um2 $core_target] \
  [format "%-22s %.2f x %.2f" derived_core_um $derived_width $derived_height] \
  [format "%-22s %.2f x %.2f (%s)" core_um $core_width $core_height $outline] \
  [format "%-22s %.2f x %.2f" die_um $die_width $die_height] \
  [format "%-22s %.1f" expected_final_util_pct $expected]]
set lines [concat $lines [stage_figures]]
write_report $build/2_floorplan.rpt $lines

write_db $build/2_floorplan.odb
