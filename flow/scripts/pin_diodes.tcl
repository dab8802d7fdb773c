# Diodes at macro and partition pins

# The abstracts of a hardened partition carry no antenna figures, and an SRAM's view leaves out part of
# its own wire, so check_antennas misses nets that cross a macro's edge. Each such input, and each gate
# that a partition drives, gets a diode beside it, named after the pin; pins of one macro on one net,
# and driven gates on one net, within GRT_PIN_DIODE_REACH of each other share one. Inputs tied by a
# tie cell get none. The procedure can run again after any repair: it adds only missing diodes and
# moves a diode onto its pin's new net.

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

# Whether a tie cell drives a net. A tie's own diffusion stands among the loads that share it and
# serves them as a diode.
proc net_is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::env(GRT_PIN_DIODE_TIE_CELLS)} {
      return 1
    }
  }
  return 0
}

# Order of sites along a macro's edge
proc compare_sites {a b} {
  foreach index {1 2 3} {
    set order [expr {$index < 3 ? [lindex $a $index] - [lindex $b $index] : [string compare [lindex $a 3] [lindex $b 3]]}]
    if {$order != 0} {
      return [expr {$order < 0 ? -1 : 1}]
    }
  }
  return 0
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
      if {[$iterm isInputSignal] && ![net_is_tied $net]} {
        lassign [pin_diode_site $inst $iterm] x y
        lappend sites [list $net $x $y [$inst getName]/[[$iterm getMTerm] getName] [$inst getName]]
      } elseif {$drives_gates && [$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[[$gate getMaster] isBlock] || [$gate getMaster] eq $master || ![$sink isInputSignal]} {
            continue
          }
          set box [$gate getBBox]
          lappend sites [list $net [$box xMin] [$box yMin] [$gate getName]/[[$sink getMTerm] getName] driven]
        }
      }
    }
  }

  # Pins of one macro on one net, and gates on one net that a partition drives, share a diode within
  # reach of the first, so that the diodes do not take the loads' places under the fanout limit
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(GRT_PIN_DIODE_REACH) * $dbu}]
  set groups [dict create]
  foreach site $sites {
    dict lappend groups "[[lindex $site 0] getName] [lindex $site 4]" $site
  }
  set heads {}
  dict for {key members} $groups {
    set cluster_x ""
    foreach site [lsort -command compare_sites $members] {
      lassign $site net x y
      if {$cluster_x eq "" || abs($x - $cluster_x) + abs($y - $cluster_y) > $reach} {
        lappend heads $site
        set cluster_x $x
        set cluster_y $y
      }
    }
  }

  # Keep each net within the fanout limit that the repairs hold it to. The diodes count as loads there,
  # and a repair would otherwise split them off their pins in every round. A cluster on a full net
  # gets no diode.
  set per_net [dict create]
  foreach site $heads {
    dict lappend per_net [[lindex $site 0] getName] $site
  }
  set kept {}
  set dropped {}
  dict for {net_name members} $per_net {
    set loads 0
    foreach iterm [[lindex $members 0 0] getITerms] {
      if {[$iterm isInputSignal] && ![string match pin_diode_* [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    set room [expr {$::env(GRT_PIN_DIODE_MAX_LOADS) - $loads}]
    foreach site $members {
      if {$room > 0} {
        lappend kept $site
        incr room -1
      } else {
        lappend dropped $site
      }
    }
  }
  set removed 0
  foreach site $dropped {
    set diode [$block findInst [pin_diode_name [lindex $site 3]]]
    if {$diode ne "NULL"} {
      odb::dbInst_destroy $diode
      incr removed
    }
  }

  # Give each kept cluster its diode, and move a diode onto its pin's net where a repair split the net
  set added 0
  set moved 0
  foreach site $kept {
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
  puts "pin_diodes: [llength $sites] macro pins and driven gates in [llength $heads] clusters,\
    [llength $dropped] on full nets without a diode; $added diodes added, $moved joined to a new net,\
    $removed removed"
  return [expr {$added + $moved + $removed}]
}
