# Top clock branches and post-tree repair
source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source flow/scripts/vortex_pat/repair.tcl

# Count only the SRAMs as macros in the advance and the reports, since the channels are
# balanced against the register tree instead
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $::env(FLOORPLAN_BLOCK)} {
      lappend found $inst
    }
  }
  return $found
}

load_stage $build/7_cts_tree.odb
set block [ord::get_db_block]
set clock_net [[[$block findInst clock_input] findITerm X] getNet]
set start [clock seconds]

# Note which SRAM each branch clocks
set sram_roots [dict create]
foreach inst [$block getInsts] {
  if {[string match sram*_clock_root [$inst getName]]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set sram_roots [[$iterm getInst] getName] [$inst getName]
      }
    }
  }
}
set branch_nets [lmap root [concat channel_clock_root [dict values $sram_roots]] {
  [[[$block findInst $root] findITerm X] getNet] getName
}]

# Build every branch alone, so that none is balanced against the register tree
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) \
  -apply_ndr $::env(CTS_NDR) \
  -repair_clock_nets -dont_use_dummy_load -clk_nets $branch_nets

# Find where each branch leaves the clock input, since clock net repair can put a repeater
# in front of its root
proc clock_entry {name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm A]
  while {[$iterm getNet] ne $::clock_net} {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      error "cts: $name does not reach the clock input"
    }
    set iterm [$driver findITerm A]
  }
  return $iterm
}
set channel_entry [clock_entry channel_clock_root]
set sram_entries [dict map {macro root} $sram_roots {clock_entry $root}]

set split_buffers [split_clock_fanout $::env(CTS_MAX_FANOUT)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the channel's own clock latency, slow and fast, from its Liberty views
proc liberty_latency {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pin [string first "pin(\"$::env(CTS_CLOCK_PORT)\")" $text]
  if {$pin < 0} {
    error "cts: no pin $::env(CTS_CLOCK_PORT) in $file"
  }
  if {![regexp -start $pin {timing_type : max_clock_tree_path;.*?values\(\"([-0-9.e]+)\"} $text -> value]} {
    error "cts: no max_clock_tree_path on $::env(CTS_CLOCK_PORT) in $file"
  }
  return $value
}
set channel_latency [dict create \
  slow [liberty_latency [lindex $::env(BLOCK_SLOW_LIBS) 0]] \
  fast [liberty_latency [lindex $::env(BLOCK_FAST_LIBS) 0]]]

# Median late clock arrival at the top's registers and at the channels' own registers
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc clock_balance {corner} {
  set top {}
  foreach pin [all_registers -clock [get_clocks $::env(CTS_CLOCK_PORT)] -clock_pins -edge_triggered] {
    lappend top [corner_arrival $pin $corner late]
  }
  set channel {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_BLOCK)} {
      set pin [get_pins [$inst getName]/$::env(CTS_CLOCK_PORT)]
      lappend channel [expr {[corner_arrival $pin $corner late] + [dict get $::channel_latency $corner]}]
    }
  }
  return [list [median $top] [median $channel] [expr {[median $channel] - [median $top]}]]
}

# Every branch hangs on the clock input through a chain of delay cells of its own. The channel
# loop lengthens the register or the channel chain, and the SRAM loop then delays the register
# and channel chains together or the SRAM chain alone, so that neither loop undoes the other.
set fine_master [[ord::get_db] findMaster $::env(CTS_SRAM_DELAY_CELL)]
set coarse_master [[ord::get_db] findMaster $::env(CTS_CHANNEL_DELAY_CELL)]
set delay_cells 0
proc add_delay {name loads master} {
  set block [ord::get_db_block]
  set source [[lindex $loads 0] getNet]
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $cell setPlacementStatus PLACED
  # Name the net apart from its cell, since a parasitic node of a net that is named like an
  # instance reads as a pin of that instance
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $source
  [$cell findITerm X] connect $net
  incr ::delay_cells
  estimate_parasitics -placement
  return [$cell findITerm A]
}
set register_heads {}
foreach iterm [$clock_net getITerms] {
  if {$iterm ne $channel_entry && $iterm ni [dict values $sram_entries] && [$iterm isInputSignal]} {
    lappend register_heads $iterm
  }
}

# Balance the channels' registers against the top's at the slow corner, coarse cells while far off
set tolerance $::env(CTS_CHANNEL_TOLERANCE)
for {set step 0} {1} {incr step} {
  lassign [clock_balance slow] top channel difference
  puts [format "cts: step %d, top registers at %.3f ns, channel registers at %.3f ns, difference %.3f ns" \
    $step $top $channel $difference]
  if {abs($difference) <= $tolerance} {
    break
  }
  if {$step >= $::env(CTS_SRAM_MAX_STEPS)} {
    error "cts: channels still off the register tree after $step delay cells"
  }
  set master [expr {abs($difference) > 3 * $tolerance ? $coarse_master : $fine_master}]
  if {$difference < 0} {
    set channel_entry [add_delay channel_clock_delay_$step [list $channel_entry] $master]
  } else {
    set register_heads [list [add_delay core_clock_delay_$step $register_heads $master]]
  }
}
set balance_lines {}
foreach corner {slow fast} {
  lassign [clock_balance $corner] top channel difference
  lappend balance_lines [format "  %-4s top registers %.3f, channel registers %.3f (pin and %.3f in the channel), difference %.3f" \
    $corner $top $channel [dict get $channel_latency $corner] $difference]
}

# Put delay cells in front of the rest of the tree while an SRAM's advance is under its minimum
# at either corner, else in front of each SRAM's own branch while its advance exceeds the
# minimum by more than the tolerance, coarse cells while far off
lassign $::env(CTS_SRAM_ADVANCE) minimum_slow minimum_fast
lassign $::env(CTS_SRAM_MARGIN) margin_slow margin_fast
set minimum_slow [expr {$minimum_slow + $margin_slow}]
set minimum_fast [expr {$minimum_fast + $margin_fast}]
set tolerance $::env(CTS_SRAM_TOLERANCE)
set core_heads [concat $register_heads [list $channel_entry]]
for {set step 0} {1} {incr step} {
  set advances [macro_advances]
  set short {}
  set long {}
  dict for {macro corners} $advances {
    set slow [dict get $corners slow advance]
    set fast [dict get $corners fast advance]
    puts [format "cts: step %d, %s advance %.3f ns slow (minimum %.3f), %.3f ns fast (minimum %.3f)" \
      $step $macro $slow $minimum_slow $fast $minimum_fast]
    if {$slow < $minimum_slow || $fast < $minimum_fast} {
      lappend short $macro
    } elseif {$slow > $minimum_slow + $tolerance && $fast > $minimum_fast + $tolerance / 2.0} {
      lappend long $macro
    }
  }
  if {[llength $short]} {
    set core_heads [list [add_delay core_clock_advance_$step $core_heads $fine_master]]
  } elseif {[llength $long]} {
    foreach macro $long {
      set slow_excess [expr {[dict get $advances $macro slow advance] - $minimum_slow}]
      set fast_excess [expr {[dict get $advances $macro fast advance] - $minimum_fast}]
      set master [expr {$slow_excess > 6 * $tolerance && $fast_excess > 3 * $tolerance ? $coarse_master : $fine_master}]
      set root [dict get $sram_roots $macro]
      dict set sram_entries $macro [add_delay ${root}_delay_$step [list [dict get $sram_entries $macro]] $master]
    }
  } else {
    break
  }
  if {$step >= $::env(CTS_SRAM_MAX_STEPS)} {
    error "cts: advance still off its minimum after $step steps"
  }
}
set branch_lines [advance_lines $advances]

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set tree_figures [corner_figures]

# Repair setup, then take out the buffer chains that the repair strings on the code generators'
# phase sums and repair again without buffering, then repair hold at both corners
remove_buffer_chains 3
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
  -max_utilization $::env(CTS_MAX_UTILIZATION)
if {[remove_buffer_chains 3]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
    -max_utilization $::env(CTS_MAX_UTILIZATION)
}
set before_hold [inst_names]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
set hold_cells [added_insts $before_hold]

# Legalise
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the stage
set lines [concat [stage_figures] \
  [list "after the tree, before repair:"] $tree_figures \
  [list "after repair:"] [corner_figures] [clock_figures] \
  [list [format "%-22s %d" clock_delay_cells $delay_cells] \
    [format "%-22s %d" hold_cells [llength $hold_cells]] \
    [format "%-22s %.0f" hold_cell_area_um2 [inst_area $hold_cells]] \
    [format "%-22s %.1f" hold_cell_area_pct [expr {100.0 * [inst_area $hold_cells] / [dict get [cell_summary] cell_area_um2]}]] \
    [format "%-22s %d" split_clock_buffers $split_buffers] \
    [format "%-22s %d" runtime_s [expr {[clock seconds] - $start}]] \
    "channel registers against the top's, median late arrivals (ns), after the tree:"] $balance_lines \
  [list "macro clock advance over the driving registers (ns), after the tree:"] $branch_lines \
  [list "after repair:"] [advance_lines [macro_advances]]]
write_report $build/7_cts.rpt $lines
write_sram_report $build/7_cts_sram.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $build/7_cts_paths.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $build/7_cts_paths.rpt

write_db $build/7_cts.odb
