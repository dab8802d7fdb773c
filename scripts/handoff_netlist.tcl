# Netlist with physical cells
read_db $::env(HANDOFF_ODB)

# Keep fill and antenna cells and the supply connections, as layout-versus-schematic needs them
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_NETLIST)"
