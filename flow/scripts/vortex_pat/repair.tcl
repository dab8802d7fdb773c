# Repair procedures of the top

# Remove every chain of at least min_length single-input buffers that the setup repair strung in
# series, each driving only the next. The repair has built such chains up to fifty buffers long on
# the code generators' phase sums, each adding about 0.13 ns.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set single {}
  foreach inst [$block getInsts] {
    if {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set single [$inst getName] $inst
    }
  }

  # Follow each buffer's output to a lone load that is a buffer of the same kind
  set next [dict create]
  set has_previous [dict create]
  dict for {name inst} $single {
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
      set load [[lindex $loads 0] getInst]
      if {[dict exists $single [$load getName]]} {
        dict set next $name [$load getName]
        dict set has_previous [$load getName] 1
      }
    }
  }

  # Walk every chain from its head
  set removed {}
  dict for {name inst} $single {
    if {[dict exists $has_previous $name] || ![dict exists $next $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend removed {*}$chain
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}[lmap name $removed {string map {\\[ [ \\] ]} $name}]
  }
  puts "repair: removed [llength $removed] buffers in chains of $min_length or more"
  return [llength $removed]
}
