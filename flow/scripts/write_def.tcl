# DEF of the placed layout
source flow/scripts/load.tcl
read_kit
read_db $build/6_place.odb
write_def $build/6_place.def
