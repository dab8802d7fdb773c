# Procedures of the stages after placement

# Every SRAM macro of the block
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_cells {} {
  return [get_cells [lmap inst [macro_insts] {$inst getName}]]
}

# Timed macro inputs, clocks left out
proc macro_input_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [macro_cells] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [macro_cells] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers whose data reaches the given pins
proc driver_clock_pins {pins} {
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  return $found
}

# Mean late clock arrival, which is the slow corner's
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock arrival at a pin in one corner, early or late
proc corner_arrival {pin corner which} {
  sta::with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {$which eq "early" ? $early : $late}]
}

# Value of a named figure in a stage report
proc report_value {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$name\\s+(\\S+)\$" $text -> value]} {
    error "no $name in $file"
  }
  return $value
}

# Routed length of the signal nets, and of those that a test pin reads
proc signal_wire_length {{pins {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set length 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength $pins]} {
      set found 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $pins} {
          set found 1
          break
        }
      }
      if {!$found} {
        continue
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return [expr {$length / double($dbu)}]
}

# Timing pin of a database pin
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Instance names, to find what a repair added
proc inst_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc added_insts {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

proc inst_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return $area
}

# Setup and hold figures at both corners
proc corner_figures {} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-22s %.3f" setup_wns_${corner}_ns [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
    lappend lines [format "%-22s %.3f" setup_tns_${corner}_ns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    lappend lines [format "%-22s %.3f" hold_wns_${corner}_ns [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    lappend lines [format "%-22s %.3f" hold_tns_${corner}_ns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return $lines
}

# Read data registers, which A_DOUT feeds
proc read_registers {} {
  return [get_cells -of_objects [get_fanout -from [get_pins -of_objects [macro_cells] -filter "direction == output"] \
    -endpoints_only -flat]]
}

# Clock latency spread at the slow corner, over the register tree, the read data registers
# and the macro clock pins
proc clock_figures {} {
  set trees [dict create]
  foreach cell [read_registers] {
    dict set trees [get_full_name $cell] sram
  }
  foreach cell [macro_cells] {
    dict set trees [get_full_name $cell] macro
  }
  set arrivals [dict create core {} sram {} macro {}]
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set tree [expr {[dict exists $trees $cell] ? [dict get $trees $cell] : "core"}]
    dict lappend arrivals $tree [get_property $pin arrival_max_rise]
  }
  set lines {}
  foreach tree {core sram macro} {
    set values [lsort -real [dict get $arrivals $tree]]
    set count [llength $values]
    lappend lines [format "%-22s %.3f %.3f %.3f (%d pins)" ${tree}_latency_min_med_max \
      [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end] $count]
  }
  return $lines
}

# Advance of each macro's clock over the registers that drive it, per corner, as the hold check
# sees it: the earliest driver's early arrival against the macro's late arrival, derates included
proc macro_advances {} {
  set advances [dict create]
  set inputs [macro_input_pins]
  foreach inst [macro_insts] {
    set name [$inst getName]
    set own_inputs {}
    foreach pin $inputs {
      if {[string match $name/* [get_full_name $pin]]} {
        lappend own_inputs $pin
      }
    }
    set drivers [driver_clock_pins $own_inputs]
    if {[llength $drivers] == 0} {
      error "no register drives $name"
    }
    foreach corner {slow fast} {
      set clock_late [corner_arrival [get_pins $name/A_CLK] $corner late]
      set earliest {}
      set sum 0.0
      foreach pin $drivers {
        set early [corner_arrival $pin $corner early]
        set sum [expr {$sum + $early}]
        if {$earliest eq {} || $early < $earliest} {
          set earliest $early
        }
      }
      dict set advances $name $corner [dict create clock $clock_late drivers [llength $drivers] \
        earliest $earliest mean [expr {$sum / [llength $drivers]}] advance [expr {$earliest - $clock_late}]]
    }
  }
  return $advances
}

# Smallest advance over the macros in one corner
proc worst_advance {advances corner} {
  set worst {}
  dict for {name corners} $advances {
    set value [dict get $corners $corner advance]
    if {$worst eq {} || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc advance_lines {advances} {
  set lines {}
  dict for {name corners} $advances {
    dict for {corner figures} $corners {
      dict with figures {
        lappend lines [format "  %-24s %-4s A_CLK at %.3f, %d drivers from %.3f (mean %.3f), advance %.3f" \
          $name $corner $clock $drivers $earliest $mean $advance]
      }
    }
  }
  return $lines
}

# Worst slack of every timed macro pin and of every read data register, per corner
proc write_sram_report {file} {
  set handle [open $file w]
  set read_ends [get_fanout -from [get_pins -of_objects [macro_cells] -filter "direction == output"] -endpoints_only -flat]
  foreach corner {slow fast} {
    foreach {title delay pins} [list \
      "hold at macro inputs" min [macro_input_pins] \
      "setup at macro inputs" max [macro_input_pins] \
      "setup of the read path" max $read_ends \
      "hold of the read path" min $read_ends] {
      set ends [find_timing_paths -path_delay $delay -to $pins -scenes $corner \
        -group_path_count [expr {[llength $pins] * 2}] -endpoint_path_count 1 -unique_paths_to_endpoint]
      set slacks {}
      foreach end $ends {
        lappend slacks [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
      }
      set slacks [lsort -real -index 1 $slacks]
      set worst [expr {[llength $slacks] ? [lindex $slacks 0 1] : "none"}]
      puts $handle "$title, $corner corner: [llength $slacks] pins, worst slack $worst ns"
      foreach entry $slacks {
        puts $handle [format "  %-60s %8.3f" {*}$entry]
      }
    }
  }
  close $handle
}
