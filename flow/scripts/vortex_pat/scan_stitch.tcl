# Top scan segments by placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set pass_height [expr {$::env(SCAN_PASS_HEIGHT) * $dbu}]

source flow/scripts/scan_common.tcl

# Trace a clock pin back to its port, counting inversions
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set input A }
      sg13g2_buf_* { set input A }
      sg13g2_*lgcp* { set input CLK }
      default { break }
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "cannot trace the clock of [$inst getName]"
}

# Collect the top's scan flops by clock tree and edge
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_domain $inst] [list $inst $x $y]
  }
}

# Tell whether a flop has a reset, rather than a tied reset pin
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Keep one core flop beside each scan output to end its chain, never one of a
# synchronizer, and one with a reset, so that scan_out is known after reset
set final_flops {}
set core_flops [dict get $domains [list $::env(SCAN_FINAL_CLOCK) 0]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin [[$block findBTerm [format $::env(SCAN_OUT_PORT) $chain]] getBBox]
  set best -1
  set best_distance {}
  set index 0
  foreach item $core_flops {
    lassign $item inst x y
    set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
    if {![string match *sync* [$inst getName]] && ![string match *stage?_q* [$inst getName]] && [has_reset $inst] \
        && ($best_distance eq {} || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "scan: no core flop with a reset is left to end chain $chain"
  }
  lappend final_flops [lindex $core_flops $best 0]
  set core_flops [lreplace $core_flops $best $best]
}
dict set domains [list $::env(SCAN_FINAL_CLOCK) 0] $core_flops

# Find the scan flop that a synchronizer's first stage feeds
proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" \
        && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
      return $load
    }
  }
  error "scan: no second stage after [$inst getName]"
}

# Cut an ordered list into units, each synchronizer's first stage joined to its second
proc synchronizer_units {order} {
  set seconds [dict create]
  foreach inst $order {
    if {[string match *stage1_q* [$inst getName]]} {
      dict set seconds [second_stage $inst] $inst
    }
  }
  set firsts [dict create]
  dict for {second first} $seconds {
    dict set firsts $first $second
  }
  set units {}
  foreach inst $order {
    if {[dict exists $seconds $inst]} {
      continue
    }
    if {[dict exists $firsts $inst]} {
      set second [dict get $firsts $inst]
      if {[lsearch -exact $order $second] < 0} {
        error "scan: [$inst getName] and its second stage are on different clocks"
      }
      lappend units [list $inst $second]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Take units in order until a segment holds its length, or one more where only a
# pair is left to end it
proc fill_segment {units_name length} {
  upvar 1 $units_name units
  set segment {}
  while {[llength $segment] < $length && [llength $units] > 0} {
    set taken 0
    for {set index 0} {$index < [llength $units]} {incr index} {
      if {[llength $segment] + [llength [lindex $units $index]] <= $length} {
        set taken $index
        break
      }
    }
    set segment [concat $segment [lindex $units $taken]]
    set units [lreplace $units $taken $taken]
  }
  return $segment
}

# Share each clock tree's flops out over the segments in placement order, the
# negative-edge TAP flops first, keeping the segments equal within one flop
set segments [lrepeat $chain_count {}]
set turn 0
set flop_count 0
set last_domain [lindex $::env(SCAN_DOMAIN_ORDER) end]
set total 0
dict for {key items} $domains {
  incr total [llength $items]
}
foreach domain $::env(SCAN_DOMAIN_ORDER) {
  lassign [split $domain :] clock edge
  set key [list $clock [expr {$edge eq "fall"}]]
  if {![dict exists $domains $key]} {
    continue
  }
  set order [serpentine [dict get $domains $key] $pass_height]
  dict unset domains $key
  set count [llength $order]
  incr flop_count $count

  # Share the tree's flops out equally, or in the last tree make up each segment to its share of
  # every flop, so that the segments end equal within one flop
  set lengths {}
  if {$domain eq $last_domain} {
    set chains_by_length [lsort -integer -decreasing -index 1 \
      [lmap chain [lsearch -all [lrepeat $chain_count x] x] {list $chain [llength [lindex $segments $chain]]}]]
    set shares [lrepeat $chain_count [expr {$total / $chain_count}]]
    foreach item [lrange $chains_by_length 0 [expr {$total % $chain_count - 1}]] {
      lset shares [lindex $item 0] [expr {$total / $chain_count + 1}]
    }
  }
  for {set step 0} {$step < $chain_count} {incr step} {
    set chain [expr {($turn + $step) % $chain_count}]
    if {$domain eq $last_domain} {
      dict set lengths $chain [expr {[lindex $shares $chain] - [llength [lindex $segments $chain]]}]
    } else {
      dict set lengths $chain [expr {$count / $chain_count + ($step < $count % $chain_count ? 1 : 0)}]
    }
  }

  # Keep each synchronizer's first stage straight before its second, in one segment. A segment
  # that would end between them takes one flop more and the next one less, and the last takes the rest.
  set units [synchronizer_units $order]
  set debt 0
  for {set step 0} {$step < $chain_count} {incr step} {
    set chain [expr {($turn + $step) % $chain_count}]
    set length [expr {[dict get $lengths $chain] - $debt}]
    if {$step == $chain_count - 1} {
      set piece [concat {*}$units]
      set units {}
    } else {
      set piece [fill_segment units $length]
    }
    set debt [expr {[llength $piece] - $length}]
    lset segments $chain [concat [lindex $segments $chain] $piece]
  }
  set turn [expr {($turn + $count) % $chain_count}]
}
if {[dict size $domains] > 0} {
  error "scan flops on clocks outside the domain order: [dict keys $domains]"
}
set lengths [lmap segment $segments {llength $segment}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan: top segments of $lengths flops differ by more than one"
}

# Connect the segments
set enable_net [port_load_net $::env(SCAN_ENABLE_PORT)]
set map [open $build/scan_chains.txt w]
set scan_lines {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $segments $chain]

  # Walk the segment, with a lockup latch wherever the clock tree changes
  set previous [port_load_net [format $::env(SCAN_IN_PORT) $chain]]
  set previous_flop {}
  foreach inst $order {
    [$inst findITerm SCE] connect $enable_net
    if {$previous_flop ne {} && [lindex [clock_domain $previous_flop] 0] ne [lindex [clock_domain $inst] 0]} {
      set latch [add_lockup scan_lockup_top_${chain}_[incr lockups] $previous $previous_flop]
      set previous [odb::dbNet_create $block [$latch getName]_q]
      [$latch findITerm Q] connect $previous
      puts $map "$chain [$latch getName]"
    }
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_flop $inst
    puts $map "$chain [$inst getName]"
  }

  # Leave through a lockup latch into the first channel
  set entry [[$block findInst $::env(SCAN_FIRST_BLOCK)] findITerm [format $::env(SCAN_IN_PORT) $chain]]
  $entry disconnect
  set latch [add_lockup scan_lockup_exit_$chain $previous $previous_flop]
  set exit_net [odb::dbNet_create $block [$latch getName]_q]
  [$latch findITerm Q] connect $exit_net
  $entry connect $exit_net
  puts $map "$chain [$latch getName]"
  foreach block_name $::env(SCAN_BLOCKS) {
    puts $map "$chain $block_name"
  }

  # End on the core flop beside the scan output, fed by the last channel's lockup latch
  set final [lindex $final_flops $chain]
  set last_out [[$block findInst $::env(SCAN_LAST_BLOCK)] findITerm [format $::env(SCAN_OUT_PORT) $chain]]
  set last_net [$last_out getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block scan_tail_$chain]
    $last_out connect $last_net
  }
  [$final findITerm SCE] connect $enable_net
  [$final findITerm SCD] connect $last_net
  set output_net [port_drive_net [format $::env(SCAN_OUT_PORT) $chain]]
  set final_q [[$final findITerm Q] getNet]
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $final_q
  }
  foreach bterm [$output_net getBTerms] {
    $bterm disconnect
    $bterm connect $final_q
  }
  puts $map "$chain [$final getName]"
  lappend scan_lines [format "%-22s %d top flops, then %s, ending on %s" chain_$chain [expr {[llength $order] + 1}] \
    $::env(SCAN_BLOCKS) [$final getName]]
}
close $map
lappend scan_lines [format "%-22s %d" scan_flops [expr {$flop_count + $chain_count}]]
lappend scan_lines [format "%-22s %d" lockup_latches [expr {$lockups + $chain_count}]]
