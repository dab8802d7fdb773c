# Kit, design and report procedures

set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the kit at both corners
proc read_kit {} {
  read_lef $::env(KIT_TECH_LEF)
  read_lef $::env(KIT_CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::env(KIT_SLOW_LIB) $::env(MACRO_SLOW_LIBS) $::env(BLOCK_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(KIT_FAST_LIB) $::env(MACRO_FAST_LIBS) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# Open the previous stage's database with constraints and parasitics
proc load_stage {odb} {
  read_kit
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  source $::env(KIT_RC_TCL)
  set_dont_use $::env(KIT_DONT_USE)
}

# Count placed instances by kind
proc cell_summary {} {
  set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 scan_flops 0 latches 0 clock_gates 0 macros 0 blocks 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {[string match RM_* $name]} {
        dict incr counts macros
      } else {
        dict incr counts blocks
      }
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    dict incr counts cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    switch -glob $name {
      sg13g2_buf_* { dict incr counts buffers }
      sg13g2_inv_* { dict incr counts inverters }
      sg13g2_tie* { dict incr counts ties }
      sg13g2_sdf* { dict incr counts scan_flops }
      sg13g2_df* { dict incr counts flops }
      sg13g2_dl[hl]* { dict incr counts latches }
      sg13g2_*lgcp* { dict incr counts clock_gates }
    }
  }
  dict set counts cell_area_um2 [format %.0f $area]
  return $counts
}

# Write a stage report and echo it
proc write_report {file lines} {
  set handle [open $file w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  puts [exec cat $file]
}

# Collect the usual figures of a stage
proc stage_figures {} {
  set lines {}
  set counts [cell_summary]
  dict for {key value} $counts {
    lappend lines [format "%-22s %s" $key $value]
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / 1.0e6}]
    }
  }
  set utilization [expr {100.0 * ([dict get $counts cell_area_um2] + $macro_area) / $core_area}]
  lappend lines [format "%-22s %.0f" core_area_um2 $core_area]
  lappend lines [format "%-22s %.0f" macro_area_um2 $macro_area]
  lappend lines [format "%-22s %.1f" utilization_pct $utilization]
  return $lines
}

# Slow-corner setup figures
proc timing_figures {} {
  set lines {}
  lappend lines [format "%-22s %.3f" setup_wns_ns [expr {1e9 * [sta::worst_slack_cmd max]}]]
  lappend lines [format "%-22s %.3f" setup_tns_ns [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
  return $lines
}

# Worst setup endpoint of each unit, from one endpoint report
proc unit_slacks {} {
  set file [file join $::build endpoints.tmp]
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 3 > $file
  set handle [open $file]
  set worst [dict create]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
      continue
    }
    set parts [split $endpoint /]
    set unit [expr {[llength $parts] > 2 ? [lindex $parts 0] : "(top)"}]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
  close $handle
  file delete $file
  set lines [list "worst setup slack by unit (ns):"]
  foreach unit [lsort [dict keys $worst]] {
    lappend lines [format "  %-30s %8.3f" $unit [dict get $worst $unit]]
  }
  return $lines
}

# Worst path into a unit's registers against its logic budget
proc report_unit_path {unit budget file} {
  set ends [get_pins -quiet $unit/*/D]
  if {[llength $ends] == 0} {
    error "no register data pins in unit $unit"
  }

  # Time the worst data path into the unit's registers; the budget is for its logic, so the
  # launching flop's clock-to-output is taken off the arrival
  report_checks -path_delay max -to $ends -fields {slew cap fanout} -digits 3 > $file
  set text [exec cat $file]
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "no path into $unit"
  }
  if {![regexp {\s(-?[0-9.]+) [v^] \S+/Q \(} $text -> launch]} {
    error "no launching flop output in the path into $unit"
  }
  set logic [expr {$arrival - $launch}]
  set margin [expr {$budget - $logic}]
  set line [format "%s: logic %.3f ns (arrival %.3f ns less clock-to-output %.3f ns) against a budget of %.3f ns, margin %.3f ns" \
    $unit $logic $arrival $launch $budget $margin]
  set handle [open $file a]
  puts $handle $line
  close $handle
  puts $line
}

# Sum the overflow in a global-route congestion report
proc congestion_figures {file} {
  set edges 0
  set overflow 0
  if {[file exists $file]} {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {[regexp {overflow:([0-9]+)} $line -> amount]} {
        incr edges
        incr overflow $amount
      }
    }
    close $handle
  }
  return [list [format "%-22s %d" congested_edges $edges] [format "%-22s %d" route_overflow $overflow]]
}
