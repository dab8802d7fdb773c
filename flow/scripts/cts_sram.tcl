# SRAM clock branch and post-tree repair
source flow/scripts/load.tcl
source flow/scripts/backend.tcl
load_stage $build/7_cts_tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[[$block findInst clock_input] findITerm X] getNet]
set branch_root [$block findInst sram_clock_root]
set branch_entry [$branch_root findITerm A]
set start [clock seconds]

# Build the branch alone, so that it is not balanced against the register tree
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) \
  -apply_ndr $::env(CTS_NDR) \
  -repair_clock_nets -dont_use_dummy_load -clk_nets sram_clock

# Split clock buffers above the fanout limit, which the tree builder leaves at the root of
# small gated trees
set split_buffers [split_clock_fanout $::env(CTS_MAX_FANOUT)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put delay cells in front of the branch or the register tree until the advance meets its
# minimum at both corners, with the least excess at the slow corner
lassign $::env(CTS_SRAM_ADVANCE) minimum_slow minimum_fast
lassign $::env(CTS_SRAM_MARGIN) margin_slow margin_fast
set minimum_slow [expr {$minimum_slow + $margin_slow}]
set minimum_fast [expr {$minimum_fast + $margin_fast}]
set tolerance $::env(CTS_SRAM_TOLERANCE)
set delay_master [[ord::get_db] findMaster $::env(CTS_SRAM_DELAY_CELL)]
set delay_cells 0
for {set step 0} {1} {incr step} {
  set advances [macro_advances]
  set slow [worst_advance $advances slow]
  set fast [worst_advance $advances fast]
  puts [format "cts: step %d, advance %.3f ns slow (minimum %.3f), %.3f ns fast (minimum %.3f)" \
    $step $slow $minimum_slow $fast $minimum_fast]
  if {$slow < $minimum_slow || $fast < $minimum_fast} {
    set side core
  } elseif {$slow > $minimum_slow + $tolerance && $fast > $minimum_fast + $tolerance / 2.0} {
    set side sram
  } else {
    break
  }
  if {$step >= $::env(CTS_SRAM_MAX_STEPS)} {
    error "cts: advance still off its minimum after $step delay cells"
  }
  if {$side eq "sram"} {
    set loads [list $branch_entry]
  } else {
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {$iterm ne $branch_entry && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set cell [odb::dbInst_create $block $delay_master ${side}_clock_delay_$step]
  set beside [[[lindex $loads 0] getInst] getLocation]
  $cell setLocation {*}$beside
  $cell setPlacementStatus PLACED
  # Name the net apart from its cell, since a parasitic node of a net that is named like an
  # instance reads as a pin of that instance
  set net [odb::dbNet_create $block ${side}_clock_delayed_$step]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $clock_net
  [$cell findITerm X] connect $net
  if {$side eq "sram"} {
    set branch_entry [$cell findITerm A]
  }
  incr delay_cells
  estimate_parasitics -placement
}
set branch_lines [advance_lines $advances]

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set tree_figures [corner_figures]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
  -max_utilization $::env(CTS_MAX_UTILIZATION)
set before_hold [inst_names]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
set hold_cells [added_insts $before_hold]

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the stage
set lines [concat [stage_figures] \
  [list "after the tree, before repair:"] $tree_figures \
  [list "after repair:"] [corner_figures] [clock_figures] \
  [list [format "%-22s %d" sram_delay_cells $delay_cells] \
    [format "%-22s %d" hold_cells [llength $hold_cells]] \
    [format "%-22s %.0f" hold_cell_area_um2 [inst_area $hold_cells]] \
    [format "%-22s %.1f" hold_cell_area_pct [expr {100.0 * [inst_area $hold_cells] / [dict get [cell_summary] cell_area_um2]}]] \
    [format "%-22s %d" split_clock_buffers $split_buffers] \
    [format "%-22s %d" runtime_s [expr {[clock seconds] - $start}]] \
    "macro clock advance over the driving registers (ns), after the tree:"] $branch_lines \
  [list "after repair:"] [advance_lines [macro_advances]]]
write_report $build/7_cts.rpt $lines
write_sram_report $build/7_cts_sram.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $build/7_cts_paths.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $build/7_cts_paths.rpt

write_db $build/7_cts.odb
