# Channel placement: the common placement script without optimize_mirroring
# The chains are ordered again on the legal placement, from pins whose places depend on each
# flop's orientation. Mirroring in this and later stages turned flops round after the order was
# made, and detailed placement turned them back, so the order met other pins than it was made for
# (run 48). Without it every cell keeps its row's orientation.
proc optimize_mirroring {args} {
  puts "place: cells are not mirrored for wire length at this level"
}
source flow/scripts/place.tcl
