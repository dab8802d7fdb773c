# Diodes at macro and partition pins

# The abstracts of a hardened partition carry no antenna figures, and an SRAM's view leaves out part of
# its own wire, so check_antennas misses nets that cross a macro's edge. Each such input, and each gate
# that a partition drives, gets a diode of its own beside it, named after the pin. The procedure can
# run again after any repair: it adds only missing diodes and moves a diode onto its pin's new net.

proc pin_diode_site {inst iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set clearance [expr {round(($::env(GRT_PIN_DIODE_CLEARANCE)) * $dbu)}]

  # Step out of the macro across its nearest edge, past the halo
  set gaps [list \
    left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
    bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
  set edge left
  set nearest [dict get $gaps left]
  dict for {side gap} $gaps {
    if {$gap < $nearest} {
      set edge $side
      set nearest $gap
    }
  }
  switch $edge {
    left { set x [expr {[$box xMin] - $clearance}] }
    right { set x [expr {[$box xMax] + $clearance}] }
    bottom { set y [expr {[$box yMin] - $clearance}] }
    top { set y [expr {[$box yMax] + $clearance}] }
  }
  return [list $x $y]
}

# Name of the diode that serves one pin
proc pin_diode_name {pin} {
  return pin_diode_[regsub -all {[^A-Za-z0-9]+} $pin _]
}

proc add_pin_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(GRT_DIODE_CELL)]
  if {$master eq "NULL"} {
    error "pin_diodes: no cell $::env(GRT_DIODE_CELL)"
  }
  set diode_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set diode_pin [$mterm getName]
    }
  }

  # Collect the sites: every macro input, and every gate on a net that a listed partition drives
  set sites {}
  foreach inst [$block getInsts] {
    set macro [$inst getMaster]
    if {![$macro isBlock]} {
      continue
    }
    set drives_gates [expr {[$macro getName] in $::env(GRT_DIODE_DRIVEN_MASTERS)}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [pin_diode_site $inst $iterm] x y
        lappend sites [list $net $x $y [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {$drives_gates && [$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[[$gate getMaster] isBlock] || [$gate getMaster] eq $master || ![$sink isInputSignal]} {
            continue
          }
          set box [$gate getBBox]
          lappend sites [list $net [$box xMin] [$box yMin] [$gate getName]/[[$sink getMTerm] getName]]
        }
      }
    }
  }

  # Give each site its own diode, and move a diode onto its pin's net where a repair split the net
  set added 0
  set moved 0
  foreach site $sites {
    lassign $site net x y pin
    set name [pin_diode_name $pin]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
      $diode setLocation [expr {max(0, $x)}] [expr {max(0, $y)}]
      $diode setPlacementStatus PLACED
      [$diode findITerm $diode_pin] connect $net
      incr added
    } elseif {[[$diode findITerm $diode_pin] getNet] ne $net} {
      [$diode findITerm $diode_pin] disconnect
      [$diode findITerm $diode_pin] connect $net
      incr moved
    }
  }
  puts "pin_diodes: [llength $sites] macro pins and driven gates, $added diodes added, $moved joined to a new net"
  return [expr {$added + $moved}]
}
