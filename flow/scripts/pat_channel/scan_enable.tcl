# Scan enable tree by placement clusters
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_fanout $::env(SCAN_ENABLE_FANOUT)
set tree_buffers $::env(SCAN_ENABLE_BUFFERS)
set tree_halo [expr {round($::env(MACROS_HALO) * $dbu)}]

# Split placed items into groups of at most a fanout, halving across the longer side
proc split_clusters {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set items [lsort -integer -index $axis [lsort -dictionary -index 3 $items]]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set first [expr {round($count * double($groups / 2) / $groups)}]
  return [concat [split_clusters [lrange $items 0 [expr {$first - 1}]] $fanout] \
    [split_clusters [lrange $items $first end] $fanout]]
}

# Take every load of the enable net as a sink
set level_items {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    lappend level_items [list $iterm [$box xCenter] [$box yCenter] [[$iterm getInst] getName]]
  }
}
set sink_count [llength $level_items]
foreach item $level_items {
  [lindex $item 0] disconnect
}

# Cluster the sinks with the helper, which halves the placement and then trades sinks between
# neighbouring clusters while that shortens their nets
set levels {}
if {$sink_count > $tree_fanout} {
  set sink_file $build/scan_enable_sinks.txt
  set cluster_file $build/scan_enable_clusters.txt
  set sinks [dict create]
  set target [open $sink_file w]
  foreach item $level_items {
    set name [lindex $item 3]/[[[lindex $item 0] getMTerm] getName]
    dict set sinks $name $item
    puts $target "$name [lindex $item 1] [lindex $item 2]"
  }
  close $target
  puts [exec python3 scripts/scan_enable_clusters.py --fanout $tree_fanout --units $dbu $sink_file $cluster_file]
  set groups {}
  set source [open $cluster_file]
  foreach line [split [string trim [read $source]] "\n"] {
    lappend groups [lmap name [split $line " "] {dict get $sinks $name}]
  }
  close $source
  if {[llength [concat {*}$groups]] != $sink_count} {
    error "scan enable: [llength [concat {*}$groups]] sinks clustered, not $sink_count"
  }
}

# Cluster the buffers level by level, up to at most a fanout of them under the port
while {[llength $level_items] > $tree_fanout} {
  if {[llength $levels] > 0} {
    set groups [split_clusters $level_items $tree_fanout]
  }
  lappend levels $groups
  set level_items {}
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    lappend level_items [list [llength $levels] $x $y scan_enable_tree_[llength $levels]_$index]
    incr index
  }
}

# Move each buffer from its cluster's centre to the nearest point of its loads' box to its driver
# The loads' net keeps its half perimeter anywhere in that box, and the driver's net gets shorter. A few
# rounds from the top down let the moves settle.
set places [dict create]
for {set level 1} {$level <= [llength $levels]} {incr level} {
  set index 0
  foreach group [lindex $levels [expr {$level - 1}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    dict set places scan_enable_tree_${level}_$index [list $x $y]
    incr index
  }
}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver_box [$iterm getBBox]
    set driver [list [$driver_box xCenter] [$driver_box yCenter]]
  }
}
set parents [dict create]
for {set level 1} {$level <= [llength $levels]} {incr level} {
  set index 0
  foreach group [lindex $levels [expr {$level - 1}]] {
    foreach item $group {
      if {$level > 1} {
        dict set parents [lindex $item 3] scan_enable_tree_${level}_$index
      }
    }
    incr index
  }
}
for {set round 0} {$round < 4} {incr round} {
  for {set level [llength $levels]} {$level >= 1} {incr level -1} {
    set index 0
    foreach group [lindex $levels [expr {$level - 1}]] {
      set name scan_enable_tree_${level}_$index
      if {[dict exists $parents $name]} {
        lassign [dict get $places [dict get $parents $name]] target_x target_y
      } else {
        lassign $driver target_x target_y
      }
      if {$level == 1} {
        set points [lmap item $group {lrange $item 1 2}]
      } else {
        set points [lmap item $group {dict get $places [lindex $item 3]}]
      }
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set x [expr {min(max($target_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
      set y [expr {min(max($target_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
      dict set places $name [list $x $y]
      incr index
    }
  }
}

# Keep buffers off the macros and their halos
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockages [list [expr {[$box xMin] - $tree_halo}] [expr {[$box yMin] - $tree_halo}] \
      [expr {[$box xMax] + $tree_halo}] [expr {[$box yMax] + $tree_halo}]]
  }
}

# Insert the buffers from the sinks up
set db [ord::get_db]
set tree_lines {}
set inputs [dict create]
for {set level 1} {$level <= [llength $levels]} {incr level} {
  set master [$db findMaster [lindex $tree_buffers [expr {min($level, [llength $tree_buffers]) - 1}]]]
  set width [$master getWidth]
  set height [$master getHeight]
  set index 0
  foreach group [lindex $levels [expr {$level - 1}]] {
    set name scan_enable_tree_${level}_$index
    lassign [dict get $places $name] x y
    foreach box $blockages {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        set side [lsort -integer -index 0 [list [list [expr {$x - $x_min}] $x_min $y] \
          [list [expr {$x_max - $x}] $x_max $y] [list [expr {$y - $y_min}] $x $y_min] \
          [list [expr {$y_max - $y}] $x $y_max]]]
        lassign [lindex $side 0] distance x y
      }
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach item $group {
      if {$level == 1} {
        [lindex $item 0] connect $net
      } else {
        [dict get $inputs [lindex $item 3]] connect $net
      }
    }
    $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $buffer setPlacementStatus PLACED
    dict set inputs $name [$buffer findITerm A]
    incr index
  }
  lappend tree_lines [format "%-22s %d buffers (%s)" scan_enable_level_$level $index [$master getName]]
}

# Drive the top of the tree from the port
foreach item $level_items {
  if {[llength $levels] == 0} {
    [lindex $item 0] connect $enable_net
  } else {
    [dict get $inputs [lindex $item 3]] connect $enable_net
  }
}
lappend tree_lines [format "%-22s %d sinks, %d from the port" scan_enable_sinks $sink_count [llength $level_items]]
foreach line $tree_lines {
  puts $line
}
