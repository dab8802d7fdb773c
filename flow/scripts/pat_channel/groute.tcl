# Channel global route: the common script, each mirroring followed by the scan-aware mirroring
source flow/scripts/pat_channel/scan_flip.tcl
source flow/scripts/groute.tcl
