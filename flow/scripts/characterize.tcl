# Port timing of the routed level at one corner and one mode, under the level's own constraints and
# the sign-off's analysis settings: propagated clocks, on-chip variation with the constraints'
# derates, recovery and removal checks and gated-clock checks, with the flow's own extraction. The
# worst slack of every port, for each bound, goes to a table. It serves the analysis of what a
# level's timing model leaves out (run 44): CHAR_DERATE=0 times without the derates, and
# CHAR_DRIVER=0 without the ports' driving cells, so that each part shows as a difference.
source flow/scripts/load.tcl
source flow/scripts/backend.tcl
set corner $::env(CHAR_CORNER)
set mode $::env(CHAR_MODE)
set out $::env(CHAR_OUT)
set spef $::env(CHAR_SPEF)

# Read the kit, the memories and the hardened blocks at this corner only
set suffix [dict get {slow SLOW typ TYP fast FAST} $corner]
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef [concat $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
define_corners $corner
foreach lib [concat $::env(KIT_${suffix}_LIB) $::env(MACRO_${suffix}_LIBS) $::env(BLOCK_${suffix}_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $::env(CHAR_DB)
set ::clock_tree_built 1
set ::TIMING_MODE $mode
set ::env(TIMING_MODE) $mode
if {[info exists ::env(CHAR_DRIVER)] && !$::env(CHAR_DRIVER)} {
  rename set_driving_cell ::char_set_driving_cell
  proc ::set_driving_cell {args} {}
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(CHAR_DRIVER)] && !$::env(CHAR_DRIVER)} {
  rename ::set_driving_cell {}
  rename ::char_set_driving_cell ::set_driving_cell
  set_input_transition 0.0 [all_inputs]
}
if {[info exists ::env(CHAR_DERATE)] && !$::env(CHAR_DERATE)} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# Parasitics after the constraints, as the sign-off reads them
read_spef $spef

# Worst path of one port and bound: slack, check and capturing or launching clock. A port with no
# constrained path gets none.
proc worst {args} {
  set ends [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set best {}
  foreach end $ends {
    set slack [$end slack]
    if {$slack > 1e29 || $slack < -1e29} {
      continue
    }
    if {$best eq {} || $slack < [lindex $best 0]} {
      set best [list $slack [$end check_role]]
    }
  }
  if {$best ne {}} {
    lset best 0 [format %.6f [expr {[lindex $best 0] * 1e9}]]
  }
  return $best
}

set handle [open $out w]
puts $handle "# port slacks of $::env(LEVEL) at $corner in $mode: port, direction, bound, slack (ns), check"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set from [list -from $port]
  } elseif {$direction eq "output"} {
    set from [list -to $port]
  } else {
    continue
  }
  foreach bound {max min} {
    set found [worst {*}$from -path_delay $bound]
    if {$found eq {}} {
      puts $handle "$name\t$direction\t$bound\tnone\t-"
    } else {
      puts $handle "$name\t$direction\t$bound\t[join $found \t]"
      incr count
    }
  }
}
close $handle
puts "characterize: $count port slacks of $corner $mode in $out"
