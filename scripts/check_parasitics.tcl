# Parasitics that belong to the netlist

# Read a SPEF, under an instance or at the top ("-"), and stop on any object or connection that the
# netlist lacks. A SPEF of another database names nets, instances or pins that this netlist does not
# hold, or joins them otherwise.
proc read_own_spef {spef instance} {
  if {![file exists $spef]} {
    puts "check_parasitics: FAIL: missing SPEF $spef"
    exit 1
  }
  sta::redirect_string_begin
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  set messages [sta::redirect_string_end]
  set prefix [expr {$instance eq "-" ? "" : "$instance/"}]

  # Tell objects that the netlist lacks from nodes of a net that shares its name with an instance,
  # which the reader takes for pins of that instance
  set foreign 0
  set shared {}
  foreach line [split $messages "\n"] {
    if {![string match "*not found*" $line] && ![string match "*not connected*" $line]} {
      if {$line ne ""} {
        puts $line
      }
      continue
    }
    if {[regexp {pin (\S+):\d+ not found} $line -> name]
        && [get_nets -quiet $prefix$name] ne "" && [get_cells -quiet $prefix$name] ne ""} {
      dict incr shared $name
      continue
    }
    if {$foreign < 10} {
      puts $line
    }
    incr foreign
  }
  if {[dict size $shared] > 0} {
    puts "check_parasitics: note: [dict size $shared] nets share their name with an instance, so the reader\
      skipped [tcl::mathop::+ {*}[dict values $shared]] of their nodes: [join [dict keys $shared] {, }]"
  }
  if {$foreign > 0} {
    puts "check_parasitics: FAIL: $spef names $foreign objects or connections that the netlist does not hold,\
      so it belongs to another database"
    exit 1
  }
  puts "check_parasitics: read $spef[expr {$instance eq "-" ? "" : " under $instance"}]"
}

# Count the drivers without parasitics, leaving out outputs that drive nothing (the clock tree's
# dummy loads), and stop when more than the given share of the nets lacks them
proc check_annotation {limit_pct} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts "check_parasitics: FAIL: unparsed annotation report"
    exit 1
  }
  set missing {}
  set unloaded 0
  set section none
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section missing
      continue
    }
    if {![string match " *" $line]} {
      set section none
      continue
    }
    if {$section ne "missing"} {
      continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr unloaded
        continue
      }
    }
    lappend missing $name
  }
  set drivers 0
  foreach net [get_nets -hierarchical *] {
    incr drivers
  }
  set missing_pct [expr {$drivers > 0 ? 100.0 * ([llength $missing] + $partial) / $drivers : 100.0}]
  puts [format "check_parasitics: %d of %d nets without parasitics and %d partly annotated (%.3f%%), besides %d outputs that drive nothing" \
    [llength $missing] $drivers $partial $missing_pct $unloaded]
  foreach name [lrange $missing 0 9] {
    puts "check_parasitics: not annotated: $name"
  }
  if {$missing_pct > $limit_pct} {
    puts [format "check_parasitics: FAIL: %.3f%% of the nets have no or partial parasitics, over %.3f%%" $missing_pct $limit_pct]
    exit 1
  }
  return [list [llength $missing] $partial $drivers]
}
