# Flat timing of the top with its channels

# Read the arguments
foreach name {MODE CORNER LIBERTY NETLISTS TOP SDC REPORT} {
  if {![info exists ::env($name)]} {
    puts "check_flat_timing: $name is not set"
    exit 2
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set blocks {}
if {[info exists ::env(BLOCKS)]} {
  set blocks $::env(BLOCKS)
}
set spefs {}
if {[info exists ::env(SPEFS)]} {
  set spefs $::env(SPEFS)
}
foreach file [concat $::env(LIBERTY) $::env(NETLISTS) $::env(SDC)] {
  if {![file exists $file]} {
    puts "check_flat_timing: FAIL: missing input $file"
    exit 1
  }
}

# Read the corner's views and link both levels
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Read parasitics, the top's first, then each channel's under its instance
source [file join [file dirname [info script]] check_parasitics.tcl]
if {[llength $spefs] == 0} {
  puts "check_flat_timing: note: no SPEF given, so the nets have no parasitics"
}
foreach {spef instance} $spefs {
  read_own_spef $spef $instance
}
if {[llength $spefs] / 2 == [llength $blocks] + 1} {
  check_annotation $::env(ANNOTATION_LIMIT_PCT)
}

# Read the top's constraints for the mode
set ::TIMING_MODE $mode
set ::env(TIMING_MODE) $mode
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
# Port budgets count from the mean clock arrival at the top's registers, as at the top, where the channels
# are abstracts. A first session (REFERENCE_OUT) finds, for each clock, the top's register nearest that
# mean and writes it; the timing session (REFERENCE_IN) hands it to the constraints.
if {[info exists ::env(REFERENCE_IN)] && $::env(REFERENCE_IN) ne ""} {
  set handle [open $::env(REFERENCE_IN)]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
      puts "check_flat_timing: FAIL: unparsed reference line '$line'"
      exit 1
    }
    set ::flat_port_reference([lindex $line 0]) [lindex $line 1]
  }
  close $handle
  if {[array size ::flat_port_reference] == 0} {
    puts "check_flat_timing: FAIL: no reference register in $::env(REFERENCE_IN)"
    exit 1
  }
}
source $::env(SDC)

if {[info exists ::env(REFERENCE_OUT)] && $::env(REFERENCE_OUT) ne ""} {
  set lines {}
  set all [::clock_arrival::latencies]
  foreach clock [lsort [dict keys $all]] {
    # The top's own registers and their mean arrival at this corner
    set own {}
    dict for {pin corners} [dict get $all $clock] {
      set name [sta::get_full_name $pin]
      set inside 0
      foreach block $blocks {
        if {[string match "$block/*" $name]} {
          set inside 1
        }
      }
      if {!$inside && [dict size $corners] == 1} {
        dict set own $name [list $pin [lindex [dict values $corners] 0]]
      }
    }
    if {[dict size $own] == 0} {
      continue
    }
    set sum 0.0
    dict for {name entry} $own {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [dict size $own]}]
    # The register whose rising-edge arrival lies nearest the mean
    set best ""
    set best_off 0.0
    foreach name [lsort [dict keys $own]] {
      set pin [lindex [dict get $own $name] 0]
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock]} continue
      set time [lindex [dict values [dict get $rising $clock]] 0]
      set off [expr {abs($time - $mean)}]
      if {$best eq "" || $off < $best_off} {
        set best $name
        set best_off $off
      }
    }
    if {$best eq ""} {
      puts "check_flat_timing: FAIL: no rising-edge register of the top on $clock"
      exit 1
    }
    puts [format "check_flat_timing: %s: %d registers of the top, mean arrival %.3f ns, reference %s" \
      $clock [dict size $own] [expr {1e9 * $mean}] $best]
    lappend lines "$clock $best"
  }
  if {[llength $lines] == 0} {
    puts "check_flat_timing: FAIL: no clock reaches a register of the top"
    exit 1
  }
  set handle [open $::env(REFERENCE_OUT) w]
  puts $handle [join $lines "\n"]
  close $handle
  exit 0
}

# Add the channels' own exceptions, which the top's constraints leave to each channel. The channels'
# reset pins are driven from the top's synchronizers, so flat their reset paths are timed as any other.
foreach block $blocks {
  if {$mode eq "scan_shift"} {
    # The top bounds scan_en from another clock at the channel's scan_en pin, with no hold check; flat the
    # endpoints lie inside the channel, so the same bound goes through the pin
    set_max_delay -ignore_clock_latency [get_property [get_clocks core_clk] period] -from [get_clocks {pclk tck}] \
      -through [get_pins $block/scan_en]
    # scan_en from another clock into the channel, no hold check across the clocks, see above
    set_false_path -hold -from [get_clocks {pclk tck}] -through [get_pins $block/scan_en]
  }
  if {$mode eq "func"} {
    # The top holds its MBIST controller idle in func, so no channel's registered MBIST enable can rise
    set_case_analysis 0 [get_pins "$block/mbist_en_q*/Q $block/u_mbist_collar/bist_en*/Q"]
  }
}

# Report the worst paths and every slack
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $report.setup
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $report.hold
set setup_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold_wns [expr {1e9 * [sta::worst_slack_cmd min]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold_tns [expr {1e9 * [sta::total_negative_slack_cmd min]}]
set handle [open $report w]
puts $handle [format "FLAT %s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $handle
puts [exec cat $report]
