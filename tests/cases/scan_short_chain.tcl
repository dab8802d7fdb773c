# Channel whose chain 0 hands 3% of its flops to chain 1

read_db $::env(ODB)
set block [ord::get_db_block]

# Take the flops of chains 0 and 1 in order from the chain trace of this database
set chains {0 {} 1 {}}
set handle [open $::env(TRACE)]
while {[gets $handle line] >= 0} {
  set fields [split $line " "]
  set chain [lindex $fields 0]
  if {[string match "#*" $line] || $chain ni {0 1} || [lindex $fields 2] ne "flop"} {
    continue
  }
  set inst [$block findInst [lindex $fields 5]]
  if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend chains $chain $inst
  }
}
close $handle
set flops [dict get $chains 0]
set others [dict get $chains 1]
if {[llength $flops] < 200 || [llength $others] < 200} {
  error "chains 0 and 1 of $::env(TRACE) hold only [llength $flops] and [llength $others] scan flops"
}

# Close chain 0 over a run of 3% of its flops
set skip [expr {[llength $flops] * 3 / 100 + 1}]
set first [lindex $flops 100]
set last [lindex $flops [expr {100 + $skip - 1}]]
set resume [lindex $flops [expr {100 + $skip}]]
set chain_net [[$first findITerm SCD] getNet]
[$resume findITerm SCD] disconnect
[$resume findITerm SCD] connect $chain_net

# Splice the run into chain 1 ahead of its flop 100
set target [lindex $others 100]
set other_net [[$target findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $other_net
[$target findITerm SCD] disconnect
[$target findITerm SCD] connect [[$last findITerm Q] getNet]
puts "scan_short_chain: $skip flops from [$first getName] moved from chain 0 of [llength $flops] to chain 1 of [llength $others]"

write_db $::env(OUT)
