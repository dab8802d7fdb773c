# Top placement: the common placement script without optimize_mirroring. From the same database,
# optimize_mirroring mirrored 10,442 of the top's cells in one process and 10,441 in another with other
# heap settings (run 44), so the top's placement, and every stage after it, did not repeat; without it
# both processes gave the same placement. The channel's placement repeated with it and keeps it.
proc optimize_mirroring {args} {
  puts "place: cells are not mirrored for wire length at this level"
}
source flow/scripts/place.tcl
