# Timing ECO on the routed block
source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source flow/scripts/pin_diodes.tcl
set ::clock_tree_built 1
set mode $::env(ECO_ROUND_MODE)
set ::TIMING_MODE $mode
set source_db $::env(ECO_ROUND_FROM)
puts "eco: round in mode $mode from $source_db"
load_stage $build/$source_db.odb
set block [ord::get_db_block]
set start [clock seconds]

# Time with the previous stage's or round's parasitics, or with those of a given folder. A sign-off
# run's folder may hold another database's parasitics, so it is never taken unasked.
foreach corner {slow fast} {
  set spef $build/${source_db}_$corner.spef
  if {$::env(ECO_SPEF_DIR) ne "" && $source_db eq "10_final"} {
    set found [glob -nocomplain $::env(ECO_SPEF_DIR)/$corner*.spef]
    if {[llength $found] != 1} {
      error "eco: no single $corner SPEF in $::env(ECO_SPEF_DIR)"
    }
    set spef [lindex $found 0]
  }
  puts "eco: $corner corner from $spef"
  read_spef -corner $corner $spef
}
set before_figures [corner_figures]

# Note every net's pins and every cell's master, to find what the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Lock the placed cells, so that legalisation moves only new and resized ones
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair what the routed timing still misses
global_route -start_incremental
add_pin_diodes
repair_design -max_utilization $::env(ECO_MAX_UTILIZATION) -slew_margin $::env(ECO_SLEW_MARGIN)

# Upsize the driver of every net that still breaks a capacitance or slew limit on the extracted
# parasitics. repair_design judges wires by the global route, and routes that detour round the
# SRAM columns came out up to seven times longer than that.
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc electrical_drivers {} {
  set drivers [dict create]
  foreach check {-max_capacitance -max_slew} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [find_pin $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        # Leave the clock tree as it was built and balanced
        set cell [get_cells -of_objects $driver]
        if {[string match {*clk*} [get_full_name $cell]] || [string match {delaybuf*} [get_full_name $cell]] ||
            [string match {*clock*} [get_full_name $cell]] || [string match sg13g2_slgcp* [get_property $cell ref_name]]} {
          continue
        }
        dict set drivers [get_full_name $driver] 1
      }
    }
  }
  return [dict keys $drivers]
}

proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $strength && [get_lib_cells -quiet $stem$larger] ne ""} {
      return $stem$larger
    }
  }
  return ""
}

# Hold every net to a tighter slew than the Liberty's here, since a slow edge at the end of such a route
# costs more delay than the resizer's estimate gives it
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

set upsized 0
set buffered 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [electrical_drivers]
  if {[llength $drivers] == 0} {
    break
  }
  foreach name $drivers {
    set pin [find_pin $name]
    set cell [get_cells -of_objects $pin]
    set larger [next_size [get_property $cell ref_name]]
    if {$larger ne ""} {
      replace_cell $cell [lindex [get_lib_cells $larger] 0]
      incr upsized
    } elseif {$round == 1} {
      # Buffer the net of a driver that has no larger size
      if {[catch {insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -net [get_nets -of_objects $pin] \
          -buffer_name eco_buffer_$buffered -net_name eco_net_$buffered} message]} {
        puts "eco: $name not buffered: $message"
      } else {
        incr buffered
      }
    } else {
      puts "eco: $name still over a limit"
    }
  }
}
puts "eco: $upsized drivers upsized and $buffered nets buffered for capacitance and slew"
# Keep buffers in place: removing one on extracted parasitics crashed the resizer (stitchTrees)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION)

# Give the macros' pins back their diodes where a repair split a net
add_pin_diodes

# Unlock a resized cell so that it can be legalised
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend changed_cells $name
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $name
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed, so that the router connects them afresh
set rerouted 0
set pins_after [net_pins]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $changed_cells} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts "eco: [llength $changed_cells] cells added or resized, $rerouted nets routed again"

# Keep the previous round where this mode found nothing to change
if {[llength $changed_cells] == 0 && $source_db eq "11_eco"} {
  puts "eco: nothing to change in mode $mode"
  set lines [list "round in mode $mode: nothing changed" {*}[corner_figures]]
  write_report $build/11_eco_$mode.rpt $lines
  exit
}

# Route the changed nets, mend antennas and fill again
source flow/scripts/route_layers.tcl
set route_args [list -output_drc $build/11_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= $::env(DRT_ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(GRT_DIODE_CELL) -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  detailed_route {*}$route_args
}
filler_placement $::env(FINISH_FILL_CELLS)
check_placement -verbose
global_connect

# Write the database before extraction, which drops the router's patches
write_db $build/11_eco.odb
write_def $build/11_eco.def
write_verilog -remove_cells $::env(FINISH_FILL_CELLS) $build/11_eco.v

# Time the result with fresh parasitics
extract_corners $build/11_eco {slow fast}
set lines [concat [stage_figures] [list "before the ECO:"] $before_figures \
  [list "after the ECO:"] [corner_figures] \
  [list [format "%-22s %d" changed_cells [llength $changed_cells]] \
    [format "%-22s %d" rerouted_nets $rerouted] \
    [format "%-22s %d" route_markers [drt::detailed_route_num_drvs]] \
    [format "%-22s %d" antenna_nets [check_antennas]] \
    [format "%-22s %d" runtime_s [expr {[clock seconds] - $start}]]]]
write_report $build/11_eco_$mode.rpt $lines
file copy -force $build/11_eco_$mode.rpt $build/11_eco.rpt
