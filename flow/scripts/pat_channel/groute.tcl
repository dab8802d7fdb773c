# Channel global route: the common script without optimize_mirroring, as in the channel's placement
proc optimize_mirroring {args} {
  puts "groute: cells are not mirrored for wire length at this level"
}
source flow/scripts/groute.tcl
