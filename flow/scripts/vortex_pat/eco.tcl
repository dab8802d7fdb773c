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

# Route a later round's database globally afresh, since an earlier round's incremental route left
# some nets without a whole global route, which stopped the repair (RSZ-0074, run 37)
if {$source_db ne "10_final"} {
  source flow/scripts/route_layers.tcl
  global_route -allow_congestion
}

# Repair what the routed timing still misses
global_route -start_incremental
add_pin_diodes

# A distribution spine from an input port (the core reset) serves registers beside the port and the
# channels' reset pins 2.5 mm away. The hold repair of the routed block put the delay that the
# registers beside the port need at the port itself, ahead of the whole spine, and the resizer left a
# weak buffer on the spine's far end (run 40: 0.61 ns and 0.52 ns of a path that missed its recovery
# by 0.19 ns in flat timing). In the first round, move such a delay cell onto the branch of the
# local loads and upsize the spine's weak buffers; the rounds' hold repair then times the result.
set moved_cells {}
proc spine_nets {net} {
  # The port's net and the nets behind it through single-input buffers, in order from the port
  set nets [list $net]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $nets
}
if {$source_db eq "10_final" && [info exists ::env(ECO_SPINE_PORTS)]} {
  foreach port_name $::env(ECO_SPINE_PORTS) {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      error "eco: no port $port_name"
    }
    set port_net [$bterm getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set delay ""
    if {[llength $loads] == 1 && [string match sg13g2_dlygate* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set delay [[lindex $loads 0] getInst]
    }
    if {$delay ne ""} {
      # Bypass the delay cell: its loads move to the port's net
      set delayed_net [[$delay findITerm X] getNet]
      foreach iterm [$delayed_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $port_net
        }
      }
      [$delay findITerm A] disconnect
      # Find the first net of the spine with loads other than buffers: those are the local branch
      set branch ""
      foreach net [spine_nets $port_net] {
        set local [lmap iterm [$net getITerms] {
          expr {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
        if {[llength $local] > 0} {
          set branch $net
          break
        }
      }
      if {$branch eq ""} {
        error "eco: the spine of $port_name has no local loads"
      }
      # The delay cell drives the local loads from the branch net
      set xs 0
      set ys 0
      foreach iterm $local {
        set box [[$iterm getInst] getBBox]
        set xs [expr {$xs + [$box xMin]}]
        set ys [expr {$ys + [$box yMin]}]
        $iterm disconnect
        $iterm connect $delayed_net
      }
      [$delay findITerm A] connect $branch
      $delay setPlacementStatus PLACED
      $delay setLocation [expr {$xs / [llength $local]}] [expr {$ys / [llength $local]}]
      lappend moved_cells [$delay getName]
      puts "eco: [$delay getName] moved from port $port_name to [llength $local] local loads on [$branch getName]"
    } else {
      puts "eco: port $port_name has no delay cell ahead of its spine"
    }
    # Upsize the spine's buffers weaker than the spine cell
    set spine_master [[ord::get_db] findMaster $::env(ECO_SPINE_CELL)]
    foreach net [spine_nets $port_net] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> strength] && $strength < $::env(ECO_SPINE_MIN_STRENGTH)} {
        $inst swapMaster $spine_master
        puts "eco: spine buffer [$inst getName] $master upsized to $::env(ECO_SPINE_CELL)"
      }
    }
  }
}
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
# Delay the clock of a register whose setup an earlier round left short on the extracted wires,
# where the paths that it launches have the room (useful skew). Registers on port paths keep the
# tree's arrival, which the port budgets count from.
proc launch_slack {inst} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}

set skewed 0
proc on_port_path {inst} {
  set ends {}
  # Functional data only: scan_en, test_mode and the resets reach every register
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    lappend ends {*}[get_fanout -from $pin -endpoints_only -flat]
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "name == D"] {
    lappend ends {*}[get_fanin -to $pin -startpoints_only -flat]
  }
  # A top-level port has no hierarchy in its name
  foreach end $ends {
    if {[string first / [get_full_name $end]] < 0} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(ECO_SKEW_STEPS)] && $::env(ECO_SKEW_STEPS) > 0 && $source_db ne "10_final"} {
  set margin $::env(ECO_SETUP_MARGIN)
  set skew_master [[ord::get_db] findMaster $::env(ECO_SKEW_CELL)]
  # Take the data endpoints first, since a change to the netlist ends the paths found
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    if {[string match */D [get_full_name [$end pin]]]} {
      lappend endpoints [$end pin]
    }
  }
  foreach pin $endpoints {
    if {[catch {get_cells -of_objects $pin} inst] || [llength $inst] != 1} {
      continue
    }
    # Only a register of the kit's cells, never an SRAM or a channel
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"]
    if {[llength $clock_pin] != 1 || ![string match sg13g2_* [get_property $inst ref_name]] || [on_port_path $inst]} {
      continue
    }
    set name [get_full_name $inst]
    for {set step 0} {$step < $::env(ECO_SKEW_STEPS)} {incr step} {
      set capture [get_property $pin slack_max]
      set launch [launch_slack $inst]
      if {$capture >= $margin || $launch < $margin + 2.0 * $::env(ECO_SKEW_STEP_NS)} {
        break
      }
      # Insert the buffer in odb, since insert_buffer on a clock net crashed the timer
      set flop [sta::sta_to_db_inst $inst]
      set clock_iterm [$flop findITerm [lindex [split [get_full_name $clock_pin] /] end]]
      set tree_net [$clock_iterm getNet]
      set buffer [odb::dbInst_create $block $skew_master eco_skew_${mode}_$skewed]
      set leaf_net [odb::dbNet_create $block eco_skew_net_${mode}_$skewed]
      $leaf_net setSigType CLOCK
      $clock_iterm disconnect
      $clock_iterm connect $leaf_net
      [$buffer findITerm A] connect $tree_net
      [$buffer findITerm X] connect $leaf_net
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
      incr skewed
      puts [format "eco: %s clocked later by one %s, setup slack %.3f ns, launch slack %.3f ns before" \
        $name $::env(ECO_SKEW_CELL) $capture $launch]
    }
  }
}
puts "eco: $skewed skew buffers inserted"

# Keep buffers in place: removing one on extracted parasitics crashed the resizer (stitchTrees)
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
    -skip_buffer_removal} message]} {
  puts "eco: setup repair in mode $mode stopped: $message"
}

# The hold repair reads the channels' corrected models as they are: their check arcs already hold the
# channels' own on-chip variation (the models step of the channel)
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION)} message]} {
  puts "eco: hold repair in mode $mode stopped: $message"
}

# Give the macros' pins back their diodes where a repair split a net
add_pin_diodes

# Unlock a resized cell so that it can be legalised
set changed_cells $moved_cells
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
