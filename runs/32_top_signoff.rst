======================================
Run 32: the top's first whole sign-off
======================================

Command::

   signoff run signoff/vortex_pat.toml -j 12

The run judged the routed top of run 27 (before any ECO), which merges the channel's stream of
run 30 and times the channels by their routed Liberty views. The channel's own run of the same
stream and RTL said SIGNOFF PASS, so the levels check passes. Rows of ``signoff/pending`` whose
checks passed in an earlier, interrupted run of the same database were removed first.

Verdict::

   SIGNOFF OPEN vortex_pat (not signed off): 23 passed; open: equiv, rtl, structure, crossings,
   antenna, slack, electrical, record; not applicable: frozen, rebuilt, faults

.. list-table:: vortex_pat, run 32 (``report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack (scan_shift, slow)
     - -3.447 ns
   * - worst hold slack (func and scan_capture, slow)
     - -3.100 ns
   * - static IR drop, six taps per rail
     - 0.734% (8.8 mV) at 185.4 mW, limit 0.8%
   * - DRC / LVS
     - 0 violations / clean
   * - clock skew / slew at typical
     - 0.202 ns / 38.1 ps
   * - cells placed (top) / all levels
     - 23,005 / 109,194
   * - die
     - 2,341.44 x 2,948.40 um
   * - lines / branches covered
     - 99.68% / 99.42%
   * - mutants caught, all / control
     - 90.0% / 95.0%

The open items and their causes:

- slack: setup -0.838 ns in func (core_rst_n into ``u_ch2``), -3.447 ns in scan_shift (scan_en
  into the TAP's falling-edge instruction register) and -0.392 ns in scan_capture (the register
  read mux); hold -3.100 ns slow and -1.487 ns fast from the pclk lockup latch
  ``scan_lockup_top_1_4`` into core_clk scan inputs in func and scan_capture, and -0.020 ns at
  30 channel inputs in scan_shift, fast
- crossings: the top's stitcher lets the first stages of ``u_apb_slave.u_apb_sync`` and
  ``u_tap.u_status_sync`` feed lockup latches; core_rst_n into the channels' pins and the lockup
  latches lack [[crossing]] entries; ``u_apb_slave.hold_rdata_q`` feeds prdata unqualified in
  scan_capture
- electrical: 12 A_BIST_DIN pins of ``u_buffer1``'s SRAM at 0.643 ns against 0.595 ns
- antenna: ``u_buffer1/net9715``, ratio 321.9 against 200
- structure: ``penable`` is not read, by design of the APB slave, and not yet allowed in the
  configuration
- equiv: the 8 ``u_ch0/scan_in`` pins, which the stitched top segment now drives
- rtl: 269 registers of ``u_packer.fifo_data_q`` and 40 channel inputs differ from the RTL; the
  cause was not looked into
- record: no row of the top in ``runs/signoff.csv`` yet

The next build of the top needs the ECO stage, a stitcher that keeps each synchronizer's stages
together as the channel's does, and constraints for the cross-clock lockup latches and for
scan_en into the TAP's falling-edge flops.
