# Channel SRAM clock branch: the common script without optimize_mirroring, as in the channel's placement
proc optimize_mirroring {args} {
  puts "cts: cells are not mirrored for wire length at this level"
}
source flow/scripts/cts_sram.tcl
