# Scan chain trace

# Read the arguments
foreach name {ODB TRACE} {
  if {![info exists ::env($name)]} {
    puts "check_scan_trace: $name is not set"
    exit 2
  }
}
set chain_count 8
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_count $::env(SCAN_CHAINS)
}
if {![file exists $::env(ODB)]} {
  puts "check_scan_trace: FAIL: no database $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "check_scan_trace: tracing $chain_count chains of [$block getName] in $::env(ODB)"

# Classify a cell master for the trace
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  switch -glob $name {
    sg13g2_sdf* { return scan_flop }
    sg13g2_df* { return flop }
    sg13g2_buf_* - sg13g2_dlygate* - sg13g2_dlyb* { return buffer }
    sg13g2_dl* { return latch }
    sg13g2_inv_* { return inverter }
    sg13g2_*lgcp* { return clock_gate }
  }
  return logic
}

# Find the signal output pin of an instance
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Trace a clock or gate pin back to its port, counting inversions
proc trace_clock {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has an unconnected clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      error "clock net [$net getName] has no driver"
    }
    switch [cell_kind [$driver getMaster]] {
      inverter { set inverted [expr {!$inverted}]; set input A }
      buffer { set input A }
      clock_gate { set input CLK }
      default { error "clock net [$net getName] is driven by [[$driver getMaster] getName]" }
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# Find the scan sinks of a net, through buffers and inverters
# Returns a list of {kind object parity}, where parity counts the inverters passed.
proc scan_sinks {net parity} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_kind [$inst getMaster]] {
      scan_flop {
        if {$pin eq "SCD"} {
          lappend sinks [list flop $inst $parity]
        }
      }
      latch {
        if {$pin eq "D"} {
          lappend sinks [list latch $inst $parity]
        }
      }
      block {
        if {[string match scan_in* $pin]} {
          lappend sinks [list block $iterm $parity]
        }
      }
      buffer - inverter {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          set step [expr {[cell_kind [$inst getMaster]] eq "inverter"}]
          set sinks [concat $sinks [scan_sinks $next [expr {($parity + $step) % 2}]]]
        }
      }
    }
  }
  return $sinks
}

# Trace an enable pin back to its port through buffers
proc enable_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {} || [cell_kind [$driver getMaster]] ne "buffer"} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Count the scan flops and check their enables
set errors 0
set flop_total 0
set plain_flops 0
set bad_enables {}
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "flop"} {
    incr plain_flops
  }
  if {[cell_kind [$inst getMaster]] eq "scan_flop"} {
    incr flop_total
    if {[enable_port [$inst findITerm SCE]] ne "scan_en"} {
      lappend bad_enables [$inst getName]
    }
  }
}
if {[llength $bad_enables] > 0} {
  incr errors
  puts "check_scan_trace: FAIL: [llength $bad_enables] scan flops whose SCE is not scan_en, first [lindex $bad_enables 0]"
}

# Follow every chain from scan_in to scan_out
set trace [open $::env(TRACE) w]
puts $trace "# chain position kind edge parity name"
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set finish "scan_out\[$chain\]"
  if {$start eq "NULL" || [$block findBTerm $finish] eq "NULL"} {
    puts "check_scan_trace: FAIL: chain $chain has no port scan_in\[$chain\] or $finish"
    incr errors
    continue
  }
  set net [$start getNet]
  set parity 0
  set position 0
  set flops 0
  set ended 0
  while {!$ended} {
    if {$net eq "NULL"} {
      puts "check_scan_trace: FAIL: chain $chain breaks at position $position on an unconnected pin"
      incr errors
      break
    }
    set sinks [scan_sinks $net $parity]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lappend names [lindex $sink 0]
      }
      puts "check_scan_trace: FAIL: chain $chain at position $position: net [$net getName] has [llength $sinks] scan sinks ($names)"
      incr errors
      break
    }
    lassign [lindex $sinks 0] kind object parity
    switch $kind {
      port {
        if {[$object getName] ne $finish} {
          puts "check_scan_trace: FAIL: chain $chain ends at [$object getName]"
          incr errors
        }
        set ended 1
      }
      flop - latch {
        set name [$object getName]
        if {[dict exists $visited $name]} {
          puts "check_scan_trace: FAIL: chain $chain returns to $name"
          incr errors
          break
        }
        dict set visited $name $chain
        set pin [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]
        lassign [trace_clock [$object findITerm $pin]] clock inverted
        if {$kind eq "flop"} {
          set edge [expr {$inverted ? "fall" : "rise"}]
          incr flops
        } else {
          # A GATE_N latch is open while its gate pin is low
          set edge [expr {$inverted ? "open_high" : "open_low"}]
        }
        puts $trace "$chain $position $kind $edge:$clock $parity $name"
        set net [[$object findITerm Q] getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {$pin ne "scan_in\[$chain\]"} {
          puts "check_scan_trace: FAIL: chain $chain enters [$inst getName] at $pin"
          incr errors
          break
        }
        puts $trace "$chain $position block - $parity [$inst getName]"
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    incr position
    if {$position > 1000000} {
      puts "check_scan_trace: FAIL: chain $chain does not end"
      incr errors
      break
    }
  }
  puts "check_scan_trace: chain $chain: $flops flops of this level, $position elements"
}
close $trace

# Count scan flops left out of every chain
set flops_in_chains 0
dict for {name chain} $visited {
  if {[cell_kind [[$block findInst $name] getMaster]] eq "scan_flop"} {
    incr flops_in_chains
  }
}
set left_out [expr {$flop_total - $flops_in_chains}]
if {$left_out != 0} {
  puts "check_scan_trace: FAIL: $left_out of $flop_total scan flops are in no chain"
  incr errors
}
puts "check_scan_trace: $flops_in_chains of $flop_total scan flops in chains, $plain_flops flops without scan"
if {$errors > 0} {
  puts "check_scan_trace: FAIL: $errors errors"
  exit 1
}
puts "check_scan_trace: trace written to $::env(TRACE)"
