# Channel power grid
source flow/scripts/load.tcl
load_stage $build/3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lay Metal5 over the upright SRAMs' Metal4 supply bars
source flow/scripts/sram_grid.tcl

pdngen

# Check that every supply reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_report $build/4_pdn.rpt [stage_figures]
write_db $build/4_pdn.odb
