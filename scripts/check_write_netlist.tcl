# Netlist from a database

# Read the arguments
foreach name {ODB NETLIST} {
  if {![info exists ::env($name)]} {
    puts "check_write_netlist: $name is not set"
    exit 2
  }
}
if {![file exists $::env(ODB)]} {
  puts "check_write_netlist: FAIL: no database $::env(ODB)"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Rename nets that share a name with an instance
# Verilog allows no net and instance of the same name in one module, which the database does.
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    lappend renamed $name
  }
}
if {[llength $renamed] > 0} {
  puts "check_write_netlist: note: [llength $renamed] nets share a name with an instance and are renamed in this netlist, first [lindex $renamed 0]"
}

# Write the netlist without supply pins
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "check_write_netlist: [llength [$block getInsts]] instances of $::env(ODB) written to $::env(NETLIST)"
