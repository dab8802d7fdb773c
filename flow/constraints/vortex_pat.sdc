# Top-level constraints

# Select the timing mode
set timing_mode flow
if {[info exists ::TIMING_MODE]} {
  set timing_mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
}
if {$timing_mode ni {flow func scan_shift scan_capture mbist}} {
  error "vortex_pat.sdc: unknown timing mode '$timing_mode'"
}

# Clocks
# In shift the tester drives all three clocks from one 25 MHz source, so they share a waveform and are timed together.
if {$timing_mode eq "scan_shift"} {
  set core_period 40.0
  set apb_period 40.0
  set tap_period 40.0
} else {
  set core_period 7.1428
  set apb_period 20.0
  set tap_period 50.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
create_clock -name tck -period $tap_period [get_ports tck]
# Round 3% of each period up to 0.1 ps, as the specification states it (0.2143 ns for 7.1428 ns)
foreach {clock period} [list core_clk $core_period pclk $apb_period tck $tap_period] {
  set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 1e4 - 1e-6) / 1e4}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls of the mode
# MBIST state is held on the controller's running register, since the TAP's run bit reaches it through a
# synchronizer. Every path from that register is still timed in scan_capture.
# Flow mode holds no test control, so that the resizer buffers the test_mode and scan_en nets and repairs
# the capture paths through the SRAM bypasses and the reset bypasses, which only the test modes use.
if {$timing_mode eq "func"} {
  # Functional mode: test logic off
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the MBIST controller is idle
  set_case_analysis 0 [get_pins u_mbist/running*/Q]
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
  # MBIST mode: the controller runs March C- over its groups
  set_case_analysis 1 [get_pins u_mbist/running*/Q]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port delays from the mean clock arrival at the top's registers. A session that times both levels
# flat names that register for each clock in flat_port_reference, since there the channels' registers
# would join the mean, while at the top they are the channels' abstracts.
source /opt/signoff/sdc.tcl
proc port_reference {clock} {
  if {[info exists ::flat_port_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::flat_port_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}
set core_outside [port_reference core_clk]
set apb_outside [port_reference pclk]
set tap_outside [port_reference tck]

# Sample stream
set sample_inputs [get_ports {smp_data[*] smp_valid smp_epoch}]
set_input_delay {*}$core_outside -max 2.9 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# AXI4-Stream master
set_input_delay {*}$core_outside -max 3.2 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 3.2 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# APB3 slave
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test access port
set_input_delay {*}$tap_outside -max [expr {0.4 * $tap_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max [expr {0.4 * $tap_period}] [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# Scan chains
# Each chain starts on the TAP's falling-edge flops and ends on a core flop beside the scan pins.
set_input_delay {*}$tap_outside -max [expr {0.4 * $tap_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Test controls
# scan_en and test_mode drive the channels' pins directly. Outside shift they get a tenth of the period, so that
# they reach every channel within its 30% input budget. In shift the tester drives scan_en in step with the one
# source of all three clocks, so each capturing clock counts it from its own mean arrival.
if {$timing_mode eq "scan_shift"} {
  set scan_en_delays [list core_outside [expr {0.4 * $core_period}] apb_outside [expr {0.4 * $apb_period}] \
    tap_outside [expr {0.4 * $tap_period}]]
} elseif {$timing_mode eq "flow"} {
  # Flow mode: the TAP's falling-edge flops keep the 4 ns that shift leaves them after scan_en's 40% budget, so
  # that the flow repairs scan_en into them as shift times it
  set scan_en_delays [list core_outside [expr {0.1 * $core_period}] apb_outside [expr {0.1 * $apb_period}] \
    tap_outside [expr {0.5 * $tap_period - 0.1 * 40.0}]]
} else {
  set scan_en_delays [list core_outside [expr {0.1 * $core_period}] apb_outside [expr {0.1 * $apb_period}] \
    tap_outside [expr {0.1 * $tap_period}]]
}
set add_delay {}
foreach {outside delay} $scan_en_delays {
  set_input_delay {*}[set $outside] -max $delay {*}$add_delay [get_ports scan_en]
  set_input_delay {*}[set $outside] -min 0.0 -add_delay [get_ports scan_en]
  set add_delay -add_delay
}
if {$timing_mode eq "scan_shift"} {
  set test_mode_outside [expr {0.4 * $core_period}]
} else {
  set test_mode_outside [expr {0.1 * $core_period}]
}
set_input_delay {*}$core_outside -max $test_mode_outside [get_ports test_mode]
set_input_delay {*}$core_outside -min 0.0 [get_ports test_mode]
if {$timing_mode eq "flow"} {
  # Flow mode: test_mode changes only while every clock is stopped, and every sign-off mode holds it constant,
  # so its setup into the pclk and tck registers is left out here. Its input delay is on core_clk, whose
  # edges meet pclk's and tck's only at 50 ns.
  set_false_path -setup -from [get_ports test_mode] -to [get_clocks {pclk tck}]
}
if {$timing_mode in {flow scan_shift}} {
  # scan_en reaches a register only at its SCE pin, and a channel at its scan_en pin. Each clock's
  # registers take it from that clock's own input delay, see above, and a launch on another clock is only
  # bounded, within the longest period of the mode, with no hold check.
  foreach {capture launches} {core_clk {pclk tck} pclk {core_clk tck} tck {core_clk pclk}} {
    set enables {}
    foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
      if {[get_property $pin lib_pin_name] eq "SCE"} {
        lappend enables $pin
      }
    }
    if {$capture eq "core_clk"} {
      lappend enables {*}[get_pins {u_ch0/scan_en u_ch1/scan_en u_ch2/scan_en u_ch3/scan_en}]
    }
    if {[llength $enables]} {
      # scan_en into another clock's registers, bounded, see above
      set_max_delay -ignore_clock_latency $tap_period -from [get_clocks $launches] -to $enables
      # scan_en into another clock's registers, no hold check across the clocks
      set_false_path -hold -from [get_clocks $launches] -to $enables
    }
  }
}

# Resets
set reset_ports [list core_rst_n $core_period core_outside presetn $apb_period apb_outside trst_n $tap_period tap_outside]
if {$timing_mode in {func mbist}} {
  # The reset pins are asynchronous here. With test_mode at 0 each reaches only the synchronizers of its
  # domain, core_rst_n the top's own and the one beside each channel, so bound the spread within a period of
  # the domain's clock and drop the removal check, which the synchronizers make unnecessary.
  set core_reset_syncs [get_pins {u_core_reset_sync/stage*/RESET_B u_ch*_reset_sync/stage*/RESET_B}]
  # Asynchronous reset assertion into the core's synchronizers, see above
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $core_reset_syncs
  # Asynchronous reset assertion, see above
  set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_syncs
  # Asynchronous reset assertion into the APB side
  set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to [get_pins u_apb_reset_sync/stage*/RESET_B]
  # Asynchronous reset assertion into the APB side, see above
  set_false_path -hold -from [get_ports presetn] -to [get_pins u_apb_reset_sync/stage*/RESET_B]
  # Asynchronous reset assertion into the TAP
  set_max_delay -ignore_clock_latency $tap_period -from [get_ports trst_n] -to [get_pins u_tap_reset_sync/stage*/RESET_B]
  # Asynchronous reset assertion into the TAP, see above
  set_false_path -hold -from [get_ports trst_n] -to [get_pins u_tap_reset_sync/stage*/RESET_B]
} else {
  # The test modes bypass the synchronizers, so the tester drives each reset pin in step with its clock. A
  # tenth of the period outside lets core_rst_n reach every channel within its 30% input budget.
  foreach {port period outside} $reset_ports {
    set_input_delay {*}[set $outside] -max [expr {0.1 * $period}] [get_ports $port]
    set_input_delay {*}[set $outside] -min 0.0 [get_ports $port]
  }
}

# Clock domain crossings
# Outside shift the three clocks are asynchronous. Each crossing is bounded by the shorter period of its two
# clocks, which is the core clock's in every pair, so that a synchronizer sees every change within one cycle of
# either clock and held data settles before the synchronized request or acknowledge that qualifies it. In shift
# the clocks are timed together.
if {$timing_mode ne "scan_shift"} {
  set crossing $core_period

  # APB request into the core's synchronizer
  set_max_delay -ignore_clock_latency $crossing -from [get_clocks pclk] -to [get_pins u_apb_slave/u_core_sync/stage1_q*/D]
  # APB request into the core's synchronizer, no hold check across the clocks
  set_false_path -hold -from [get_clocks pclk] -to [get_pins u_apb_slave/u_core_sync/stage1_q*/D]
  # Held APB request, loaded by the core two edges after its synchronizer first samples the request
  set_max_delay -ignore_clock_latency $crossing -from [get_cells {u_apb_slave/hold_write_q* u_apb_slave/hold_addr_q* u_apb_slave/hold_wdata_q*}] -to [get_clocks core_clk]
  # Held APB request, no hold check across the clocks
  set_false_path -hold -from [get_cells {u_apb_slave/hold_write_q* u_apb_slave/hold_addr_q* u_apb_slave/hold_wdata_q*}] -to [get_clocks core_clk]

  # Acknowledge and core reset state into the APB side's synchronizer
  set_max_delay -ignore_clock_latency $crossing -from [get_clocks core_clk] -to [get_pins u_apb_slave/u_apb_sync/stage1_q*/D]
  # Acknowledge and core reset state, no hold check across the clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_apb_slave/u_apb_sync/stage1_q*/D]
  # Held read data, loaded into prdata two pclk edges after its synchronizer first samples the acknowledge
  set_max_delay -ignore_clock_latency $crossing -from [get_cells u_apb_slave/hold_rdata_q*] -to [get_clocks pclk]
  # Held read data, no hold check across the clocks
  set_false_path -hold -from [get_cells u_apb_slave/hold_rdata_q*] -to [get_clocks pclk]

  # TAP run bit into the MBIST controller's synchronizer
  set_max_delay -ignore_clock_latency $crossing -from [get_clocks tck] -to [get_pins u_mbist/u_run_sync/stage1_q*/D]
  # TAP run bit, no hold check across the clocks
  set_false_path -hold -from [get_clocks tck] -to [get_pins u_mbist/u_run_sync/stage1_q*/D]
  # MBIST status and core reset state into the TAP's synchronizer
  set_max_delay -ignore_clock_latency $crossing -from [get_clocks core_clk] -to [get_pins u_tap/u_status_sync/stage1_q*/D]
  # MBIST status and core reset state, no hold check across the clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_tap/u_status_sync/stage1_q*/D]

  # Scan lockup latches where the top segment changes clock. They pass data only while shifting, when one source
  # drives all three clocks and scan_shift times them together; with scan_en low their paths carry nothing.
  # The exceptions end at register data pins: without a -to, a path delay also ends at every pin that the
  # routing's antenna diodes add to a latch's net, so the count of excepted and timed endpoints followed the
  # layout (two diodes in run 42, one in a build of the same commit elsewhere).
  set lockup_latches [get_cells -quiet scan_lockup_top_*]
  if {[llength $lockup_latches]} {
    # Scan lockup latches, bounded like the other crossings
    set_max_delay -ignore_clock_latency $crossing -from $lockup_latches -to [all_registers -data_pins]
    # Scan lockup latches, no hold check across the clocks outside shift
    set_false_path -hold -from $lockup_latches -to [all_registers -data_pins]
  }
}
