# Clock-tree slew against the constraints' clock-path limit

# Read the arguments
foreach name {ODB LIBERTY SDC MODE CORNER REPORT} {
  if {![info exists ::env($name)]} {
    puts "check_clock_slew: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(ODB) $::env(LIBERTY) $::env(SDC)] {
  if {![file exists $file]} {
    puts "check_clock_slew: FAIL: missing input $file"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# Record every clock-path slew limit that the constraints set
set ::clock_path_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [lsearch -inline -regexp $args {^[0-9.]+$}]
  }
  uplevel 1 [list check_set_max_transition {*}$args]
}

# Read the layout, the corner's views and the mode's constraints
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::env(TIMING_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
# Measure without a limit too, to report the worst slew
if {[llength $::clock_path_limits] == 0} {
  puts "check_clock_slew: $mode $corner: the constraints set no clock-path slew limit"
  set limit inf
} else {
  set limit [tcl::mathfunc::min {*}$::clock_path_limits]
}

# Read the parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  source [file join [file dirname [info script]] check_parasitics.tcl]
  read_own_spef $::env(SPEF) -
  check_annotation $::env(ANNOTATION_LIMIT_PCT)
  set parasitics "extracted"
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  puts "check_clock_slew: note: no SPEF given, so the parasitics are estimated from placement"
}

# Read the slew at every pin of the clock network
set pins 0
set over {}
set slews {}
set worst 0.0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  lappend slews [list [get_full_name $pin] $slew]
  if {$slew > $worst} {
    set worst $slew
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
set over [lsort -real -decreasing -index 1 $over]
set handle [open $::env(REPORT) w]
puts $handle [format "CLOCK_SLEW %s %s limit_ns %s pins %d over %d worst_ns %.4f parasitics %s" \
  $mode $corner [expr {$limit eq "inf" ? "none" : [format %.4f $limit]}] $pins [llength $over] $worst \
  [string map {" " _} $parasitics]]
foreach item [lrange $over 0 19] {
  puts $handle [format "OVER %s %.4f" {*}$item]
}
foreach item [lrange [lsort -real -decreasing -index 1 $slews] 0 4] {
  puts $handle [format "WORST %s %.4f" {*}$item]
}
close $handle
puts [exec cat $::env(REPORT)]
