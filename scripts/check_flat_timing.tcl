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
source $::env(SDC)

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
