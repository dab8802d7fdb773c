# Top global route: the common global-route script without optimize_mirroring, for the reason given
# in flow/scripts/vortex_pat/place.tcl
proc optimize_mirroring {args} {
  puts "groute: cells are not mirrored for wire length at this level"
}
source flow/scripts/groute.tcl
