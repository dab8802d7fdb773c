# Channel partition constraints

# Select the timing mode
set timing_mode flow
if {[info exists ::TIMING_MODE]} {
  set timing_mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
}
if {$timing_mode ni {flow func scan_shift scan_capture mbist}} {
  error "pat_channel.sdc: unknown timing mode '$timing_mode'"
}

# Core clock
if {$timing_mode eq "scan_shift"} {
  set core_period 40.0
} else {
  set core_period 7.1428
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
# Round 3% of the period up to 0.1 ps, as the specification states it (0.2143 ns for 7.1428 ns)
set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period * 1e4 - 1e-6) / 1e4}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls of the mode
# MBIST state is held on registers, not on mbist_en, because the collar registers its enable first. Every
# path from these two registers is still timed in scan_capture.
# Flow mode holds no test control, so that the resizer buffers the test_mode and scan_en nets and
# repairs the capture paths through the SRAM bypass and the reset bypass. With test_mode held, its
# 296-pin net was left undriven and core_rst_n's path to every flop in the test modes went untimed.
if {$timing_mode eq "func"} {
  # Functional mode: test logic off
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the registered MBIST enable and the collar's A_BIST_EN stay low
  set_case_analysis 0 [get_pins {mbist_en_q*/Q u_mbist_collar/bist_en*/Q}]
}
if {$timing_mode eq "scan_shift"} {
  # Shift mode: test logic on, scan_en left free so that both of its values are timed
  set_case_analysis 1 [get_ports test_mode]
}
if {$timing_mode eq "scan_capture"} {
  # Capture mode: test logic on
  set_case_analysis 1 [get_ports test_mode]
  # Capture mode: no shift
  set_case_analysis 0 [get_ports scan_en]
}
if {$timing_mode eq "mbist"} {
  # MBIST mode: test logic off
  set_case_analysis 0 [get_ports test_mode]
  # MBIST mode: no shift
  set_case_analysis 0 [get_ports scan_en]
  # MBIST mode: this channel's group is under test, so the registered enable and A_BIST_EN stay high
  set_case_analysis 1 [get_pins {mbist_en_q*/Q u_mbist_collar/bist_en*/Q}]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set boundary [expr {0.3 * $core_period}]

# Samples and replica code
set sample_inputs [get_ports {smp_data[*] smp_valid smp_epoch code_chip code_load}]
set_input_delay {*}$core_outside -max $boundary $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Observable stream
set_input_delay {*}$core_outside -max $boundary [get_ports obs_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports obs_ready]
set observable_outputs [get_ports {obs_data[*] obs_valid obs_last}]
set_output_delay {*}$core_outside -max $boundary $observable_outputs
set_output_delay {*}$core_outside -min 0.0 $observable_outputs

# Register bus
set register_inputs [get_ports {reg_sel reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_outside -max $boundary $register_inputs
set_input_delay {*}$core_outside -min 0.0 $register_inputs
set_output_delay {*}$core_outside -max $boundary [get_ports {reg_rdata[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {reg_rdata[*]}]

# MBIST commands and status
set mbist_inputs [get_ports {mbist_en mbist_men mbist_wen mbist_ren mbist_addr[*] mbist_wdata mbist_cmp mbist_expect mbist_clear}]
set_input_delay {*}$core_outside -max $boundary $mbist_inputs
set_input_delay {*}$core_outside -min 0.0 $mbist_inputs
set_output_delay {*}$core_outside -max $boundary [get_ports {mbist_fail[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_fail[*]}]

# Scan chains and test controls
# In shift, scan_in comes from the lockup latch ending the previous segment, which opens on the falling edge and
# then crosses to this channel, so it is given three quarters of the period. scan_en and test_mode come straight
# from the die's pins, which take 40% of the shift period, and are given half of it here.
if {$timing_mode eq "scan_shift"} {
  set scan_in_outside [expr {0.75 * $core_period}]
  set test_control_outside [expr {0.5 * $core_period}]
} else {
  set scan_in_outside $boundary
  set test_control_outside $boundary
}
set_input_delay {*}$core_outside -max $scan_in_outside [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max $test_control_outside [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set_output_delay {*}$core_outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
if {$timing_mode in {func mbist}} {
  # core_rst_n is asynchronous here. With test_mode at 0 it reaches only the reset synchronizer, so bound its
  # spread to the synchronizer within the channel's share of a period and drop the removal check, which the
  # synchronizer makes unnecessary.
  set_max_delay -ignore_clock_latency [expr {$core_period - $boundary}] -from [get_ports core_rst_n] -to [get_pins u_reset_sync/stage*/RESET_B]
  # Asynchronous reset assertion, see above
  set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_reset_sync/stage*/RESET_B]
} else {
  # The test modes bypass the synchronizer, so the tester drives core_rst_n in step with the clock and every
  # flop's recovery and removal are timed from it.
  set_input_delay {*}$core_outside -max $boundary [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
}
