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

# Leave out the fill cells, which have no function
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend fillers [$master getName]
    }
  }
}
file mkdir [file dirname $::env(NETLIST)]

# Write the netlist for timing with the database's own names, which its SPEF uses
if {[info exists ::env(TIMING_NETLIST)]} {
  write_verilog -remove_cells $fillers $::env(TIMING_NETLIST)
  set handle [open $::env(TIMING_NETLIST).source w]
  puts $handle "$::env(ODB) [file size $::env(ODB)] [file mtime $::env(ODB)]"
  close $handle
  puts "check_write_netlist: timing netlist of $::env(ODB) written to $::env(TIMING_NETLIST)"
}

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
  puts "check_write_netlist: note: [llength $renamed] nets share a name with an instance and are renamed in the simulation netlist, first [lindex $renamed 0]"
}

# Write the netlist for simulation without supply pins
write_verilog -remove_cells $fillers $::env(NETLIST)
set handle [open $::env(NETLIST).source w]
puts $handle "$::env(ODB) [file size $::env(ODB)] [file mtime $::env(ODB)]"
close $handle
puts "check_write_netlist: [llength [$block getInsts]] instances of $::env(ODB) written to $::env(NETLIST)"
