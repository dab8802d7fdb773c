# Synthesis
yosys -import

set top $::env(SYNTH_TOP)
set build $::env(BUILD)
set lib $::env(KIT_SLOW_LIB)

# Count cells of a type pattern
proc count_cells {pattern} {
  set text [tee -q -s result.string select -count t:$pattern]
  return [lindex $text 0]
}

# Read cells and macros as black boxes
read_liberty -lib $lib
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty -lib $macro_lib
}

# Read the RTL with its units as modules
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -mod -set keep_hierarchy 1 *

# Drop the parameters of hardened blocks, which the top leaves at their defaults,
# since the netlist reader takes no parameters on a cell
foreach module $::env(SYNTH_BLACKBOXES) {
  foreach parameter $::env(SYNTH_BLACKBOX_PARAMETERS) {
    setparam -unset $parameter t:$module
  }
}

# Elaborate and map to generic gates
synth -top $top -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean -purge

# Name every flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic to the slow library
set dont_use {}
foreach cell $::env(KIT_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $lib {*}$dont_use
opt

set constraints $build/1_synth_abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $handle "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $handle
abc -script $::env(SYNTH_ABC_SCRIPT) -liberty $lib {*}$dont_use -constr $constraints -D $::env(SYNTH_ABC_PERIOD_PS)

# Clean up constants and pass-through wires
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
tee -o $build/1_synth_check.txt check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Count cells on a flat copy
setattr -mod -unset keep_hierarchy *
flatten
tee -q -o $build/1_synth_stat.txt stat -liberty $lib
set stat [exec cat $build/1_synth_stat.txt]
regexp {Chip area for module '[^']*': ([0-9.]+)} $stat -> area
set cells [expr {[count_cells *] - [count_cells RM_*]}]
set buffers [count_cells sg13g2_buf_*]
set ties [count_cells sg13g2_tie*]
set flops [count_cells sg13g2_*df*]
set latches [expr {[count_cells sg13g2_dlh*] + [count_cells sg13g2_dll*]}]
set gates [count_cells sg13g2_*lgcp*]
set macros [count_cells RM_*]
set blocks 0
foreach module $::env(SYNTH_BLACKBOXES) {
  incr blocks [count_cells $module]
}

# Report the counts
set report [open $build/1_synth.rpt w]
puts $report "design             $top"
puts $report "cells              $cells"
puts $report "logic_cells        [expr {$cells - $buffers - $ties - $blocks}]"
puts $report "buffers            $buffers"
puts $report "ties               $ties"
puts $report "flops              $flops"
puts $report "latches            $latches"
puts $report "clock_gates        $gates"
puts $report "macros             $macros"
puts $report "hardened_blocks    $blocks"
puts $report "cell_area_um2      $area"
close $report
puts [exec cat $build/1_synth.rpt]
