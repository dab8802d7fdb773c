# DEF from a database

# Read the arguments
foreach name {ODB DEF} {
  if {![info exists ::env($name)]} {
    puts "check_write_def: $name is not set"
    exit 2
  }
}
if {![file exists $::env(ODB)]} {
  puts "check_write_def: FAIL: no database $::env(ODB)"
  exit 1
}

# Write the DEF
read_db $::env(ODB)
file mkdir [file dirname $::env(DEF)]
write_def $::env(DEF)
puts "check_write_def: $::env(ODB) written to $::env(DEF)"
