# Scan-aware mirroring of the scan flops
# optimize_mirroring weighs only each net's box, in which an SCD pin seldom lies on the edge, and
# detailed placement returns every cell to its row's orientation. After both, each scan flop takes
# the mirror image whose nets' boxes and scan hops are shorter in sum.
proc scan_flip_pins {inst flip} {
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    if {$flip} {
      set x [expr {[$box xMin] + [$box xMax] - $x}]
    }
    dict set pins [[$iterm getMTerm] getName] [list $net $x [$pin yCenter]]
  }
  return $pins
}

proc scan_flip_cost {inst pins} {
  set cost 0
  dict for {name entry} $pins {
    lassign $entry net x y
    set xs [list $x]
    set ys [list $y]
    set nearest ""
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [$other getBBox]
      set ox [$box xCenter]
      set oy [$box yCenter]
      lappend xs $ox
      lappend ys $oy
      # The scan hops: into this SCD from its net, and from this Q into the next SCD
      if {$name eq "SCD"} {
        set hop [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $hop < $nearest} {
          set nearest $hop
        }
      } elseif {$name eq "Q" && [[$other getMTerm] getName] eq "SCD"} {
        set cost [expr {$cost + abs($ox - $x) + abs($oy - $y)}]
      }
    }
    if {$nearest ne ""} {
      set cost [expr {$cost + $nearest}]
    }
    set cost [expr {$cost + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $cost
}

proc scan_flip {} {
  set mirror [dict create R0 MY MY R0 MX R180 R180 MX]
  set flops [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![$inst isFixed] ? $inst : [continue]}
  }]
  set total 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set flipped 0
    foreach inst $flops {
      set here [scan_flip_cost $inst [scan_flip_pins $inst 0]]
      set there [scan_flip_cost $inst [scan_flip_pins $inst 1]]
      if {$there < $here} {
        $inst setLocationOrient [dict get $mirror [$inst getOrient]]
        incr flipped
      }
    }
    incr total $flipped
    if {$flipped == 0} {
      break
    }
  }
  puts "scan_flip: $total scan flops mirrored for their scan hops"
}

rename optimize_mirroring ::scan_flip_optimize_mirroring
proc optimize_mirroring {args} {
  ::scan_flip_optimize_mirroring {*}$args
  scan_flip
}
