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

# Routed length of the signal nets, or of those that reach the given cell pins
proc signal_wire_length {{pins {}}} {
  if {[llength $pins]} {
    set nets [get_nets -of_objects [get_pins -hierarchical [lmap pin $pins {string cat * / $pin}]]]
  } else {
    set nets {}
    foreach net [get_nets *] {
      if {[get_full_name $net] ni {VDD VSS}} {
        lappend nets $net
      }
    }
  }
  set file [file join $::build wire_length.tmp]
  suppress_message GRT 240
  report_wire_length -net $nets -detailed_route -file $file
  unsuppress_message GRT 240
  set handle [open $file]
  set length 0.0
  while {[gets $handle line] >= 0} {
    if {[regexp {^drt: \S+ ([0-9.]+)} $line -> value]} {
      set length [expr {$length + $value}]
    }
  }
  close $handle
  file delete $file
  return $length
}

# Extract each corner to its own SPEF and read it. The flow's one set of rules is scaled to
# maximum RC for the slow corner and minimum RC for the fast one.
proc extract_corners {prefix corners} {
  foreach corner $corners {
    set scale [dict get $::env(RCX_SCALE) $corner]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef ${prefix}_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Split the loads of every clock buffer that drives more than the fanout limit into groups
# of nearby loads, each behind a copy of that buffer
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1] $iterm]
      }
    }
    set fanout [llength $loads]
    if {$driver eq {} || $fanout <= $limit} {
      continue
    }
    set groups [expr {($fanout + $limit - 1) / $limit}]
    if {$groups > $limit} {
      error "clock net [$net getName] drives $fanout pins, too many to split once"
    }
    set size [expr {($fanout + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set master [[$driver getInst] getMaster]
    for {set first 0} {$first < $fanout} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master clock_split_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block clock_split_net_$count]
      $branch setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      incr count
    }
    puts "cts: split the $fanout loads of [$net getName] over $groups buffers"
  }
  return $count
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
    dict set trees [get_full_name $cell] read
  }
  foreach cell [macro_cells] {
    dict set trees [get_full_name $cell] macro
  }
  set arrivals [dict create core {} read {} macro {}]
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set tree [expr {[dict exists $trees $cell] ? [dict get $trees $cell] : "core"}]
    dict lappend arrivals $tree [get_property $pin arrival_max_rise]
  }
  set lines {}
  foreach tree {core read macro} {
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
  set read_ends [get_fanout -from [get_pins -of_objects [macro_cells] -filter "direction == output"] \
    -endpoints_only -flat]
  foreach corner {slow fast} {
    foreach {title delay pins} [list \
      "hold at macro inputs" min [macro_input_pins] \
      "setup at macro inputs" max [macro_input_pins] \
      "setup of the read path" max $read_ends \
      "hold of the read path" min $read_ends] {
      set ends [find_timing_paths -path_delay $delay -to $pins -scenes $corner \
        -group_path_count [expr {[llength $pins] * 2}] -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $ends] == 0} {
        error "no timed path for $title at the $corner corner"
      }
      set slacks {}
      foreach end $ends {
        lappend slacks [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
      }
      set slacks [lsort -real -index 1 $slacks]
      puts $handle "$title, $corner corner: [llength $slacks] pins, worst slack [lindex $slacks 0 1] ns"
      foreach entry $slacks {
        puts $handle [format "  %-60s %8.3f" {*}$entry]
      }
    }
  }
  close $handle
}
