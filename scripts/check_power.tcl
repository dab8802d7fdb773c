# Power of one simulated run on the netlists

# Read the arguments
foreach name {LIBERTY NETLISTS TOP SDC MODE ACTIVITY REPORT} {
  if {![info exists ::env($name)]} {
    puts "check_power: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(LIBERTY) $::env(NETLISTS) $::env(SDC) $::env(ACTIVITY)] {
  if {![file exists $file]} {
    puts "check_power: FAIL: missing input $file"
    exit 1
  }
}
set spefs {}
if {[info exists ::env(SPEFS)]} {
  set spefs $::env(SPEFS)
}
set blocks {}
if {[info exists ::env(BLOCKS)]} {
  set blocks $::env(BLOCKS)
}

# Read the corner's views and link both levels
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Read the parasitics of both levels
source [file join [file dirname [info script]] check_parasitics.tcl]
foreach {spef instance} $spefs {
  read_own_spef $spef $instance
}
if {[llength $spefs] / 2 == [llength $blocks] + 1} {
  check_annotation $::env(ANNOTATION_LIMIT_PCT)
}

# Read the mode's constraints for the clocks and the held test controls
set ::TIMING_MODE $::env(MODE)
set ::env(TIMING_MODE) $::env(MODE)
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(SDC)

# Annotate every pin that the simulation recorded
set ::activity_set 0
set ::activity_missed 0
proc pin_activity {name density duty} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [get_property $pin is_hierarchical]
      || [get_property $pin direction] eq "internal"} {
    incr ::activity_missed
    return
  }
  set_power_activity -pins $pin -density $density -duty $duty
  set ::annotated_pins([get_full_name $pin]) 1
  incr ::activity_set
}
proc port_activity {name density duty} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]]} {
    return
  }
  set_power_activity -input_ports $port -density $density -duty $duty
}
source $::env(ACTIVITY)
puts "check_power: activity set on $::activity_set pins, $::activity_missed recorded signals are nets or model internals"

# Count the leaf pins that have no simulated activity
set leaf_pins 0
set missing_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] ne "internal"} {
    incr leaf_pins
    set name [get_full_name $pin]
    if {![info exists ::annotated_pins($name)] && [llength $missing_pins] < 10} {
      lappend missing_pins "$name ([get_property [get_cells -of_objects $pin] ref_name])"
    }
  }
}
set annotated $::activity_set
set unannotated [expr {$leaf_pins - $annotated}]
puts "check_power: $annotated of $leaf_pins leaf pins annotated"
foreach name $missing_pins {
  puts "check_power: no activity recorded at $name"
}

# Report the power by group
report_power -digits 5
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
set figures {}
foreach {group key} {Sequential sequential Combinational combinational Clock clock Macro macro Total total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    puts "check_power: FAIL: no $group line in the power report"
    exit 1
  }
  lappend figures [format "power_%s_w %.6e" $key $total]
}
set handle [open $::env(REPORT) w]
puts $handle [join $figures "\n"]
puts $handle "pins_annotated $annotated"
puts $handle "pins_unannotated $unannotated"
puts $handle "activity_missed $::activity_missed"
close $handle
puts [exec cat $::env(REPORT)]
