# Top netlist against the channel's views
set block_name $::env(HANDOFF_BLOCK)
set corner $::env(HANDOFF_CORNER)
foreach name {HANDOFF_BLOCK_LEF HANDOFF_BLOCK_LIB HANDOFF_NETLIST HANDOFF_SDC} {
  if {![file exists $::env($name)]} {
    puts "handoff_link: FAIL: no file $::env($name)"
    exit 1
  }
}
puts "handoff_link: $corner: linking $::env(HANDOFF_NETLIST)"

# Read the kit, then the channel's abstract and model
foreach lef $::env(HANDOFF_TECH_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_BLOCK_LEF)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_BLOCK_LIB)

# Link, failing on any cell that neither the kit nor the channel defines
read_verilog $::env(HANDOFF_NETLIST)
if {[catch {link_design $::env(HANDOFF_TOP)} message]} {
  puts "handoff_link: FAIL: $message"
  exit 1
}
set errors 0

# Compare the channel's pins in the abstract and in the model
set master [[ord::get_db] findMaster $block_name]
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lib_cell [get_lib_cells */$block_name]
if {[llength $lib_cell] != 1} {
  puts "handoff_link: FAIL: [llength $lib_cell] models of $block_name"
  exit 1
}
set lib_names {}
foreach port [get_lib_pins -of_objects $lib_cell] {
  if {[get_property $port direction] in {input output inout}} {
    lappend lib_names [get_property $port name]
  }
}

# Keep the bits of a bus, not the bus itself, and leave out the supplies
set lib_pins {}
foreach name $lib_names {
  if {$name ni $supplies && [lsearch -glob $lib_names "$name\\\[*"] < 0} {
    lappend lib_pins $name
  }
}
set only_lef {}
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    lappend only_lef $pin
  }
}
set only_lib {}
foreach pin $lib_pins {
  if {$pin ni $lef_pins} {
    lappend only_lib $pin
  }
}
if {[llength $only_lef] || [llength $only_lib]} {
  puts "handoff_link: FAIL: pins only in the abstract: $only_lef; only in the model: $only_lib"
  incr errors
}
puts "handoff_link: $corner: [llength $lef_pins] signal pins in the abstract, [llength $lib_pins] in the model"

# Every channel instance must have each signal pin connected
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $block_name} {
    lappend instances [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "handoff_link: FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr errors
      }
    }
  }
}
if {[llength $instances] != 4} {
  puts "handoff_link: FAIL: [llength $instances] instances of $block_name, not 4"
  incr errors
}

# Time through every channel pin in the functional mode. A pin without a path must be held
# constant by the mode's case analysis.
read_sdc $::env(HANDOFF_SDC)
set timed 0
set held 0
set untimed {}
foreach inst [lsort $instances] {
  foreach name $lef_pins {
    set pin [get_pins $inst/$name]
    if {[llength [find_timing_paths -through $pin -path_delay max]] > 0} {
      incr timed
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
}
puts "handoff_link: $corner: $timed channel pins timed, $held held by case analysis, [llength $untimed] untimed"
if {[llength $untimed]} {
  puts "handoff_link: FAIL: untimed channel pins, first [lrange $untimed 0 4]"
  incr errors
}
report_checks -through [get_pins [lindex [lsort $instances] 0]/obs_valid] -format end

if {$errors} {
  puts "handoff_link: FAIL: $corner: $errors errors"
  exit 1
}
puts "handoff_link: $corner: PASS"
