=========================================
Run 27: the top routed, streamed and judged
=========================================

Commands::

   make LEVEL=vortex_pat THREADS=4 BACKEND_THREADS=4 BLOCK_VIEWS= BLOCK_LEFS=... BLOCK_GDS=... gds views
   signoff run signoff/vortex_pat.toml -j 4 --out build/top_signoff

The channel views and stream were copies of the routed channel's latest ``build/pat_channel/views``
and ``pat_channel.gds`` (clock tree path 3.231 ns slow, 1.343 ns fast). The top's back end
uses the common scripts except for the clock tree (run 25) and the finishing stage, whose SRAM
advance report treated the channels as SRAMs and stopped on their missing ``A_CLK``::

   [WARNING STA-0363] pin 'u_ch0/A_CLK' not found.
   [ERROR STA-2204] get_property  is not an object.

``flow/scripts/vortex_pat/finish.tcl`` counts only the SRAMs, as the top's clock tree does.

First detailed route
--------------------

The first detailed route was made on the global route of run 26, with the code generators still
missing setup by 1.05 ns. It took 2,459 s with 4 threads, two antenna rounds included
(``9_route.rpt``)::

   route_markers          0
   antenna_nets           0
   diodes_added           63
   wire_length_um         1957013

The code generators' RTL then changed (the chip step reads a carry register worked out a cycle
ahead), so the top was built again from synthesis.

Final build
-----------

The new RTL moved the worst setup path from the chip step to the 32-bit phase sum itself, 0.61 ns
short at global route. The detailed route was started with the flow's setup limit lowered to
-1.30 ns for the top (``DRT_SETUP_LIMIT`` in ``flow/vortex_pat.mk``). Routing took 2,138 s, three
antenna rounds included. After extraction the phase sums meet, and the worst paths are the
register read mux and one channel input at the fast corner (``10_final_paths.rpt``)::

   u_apb_slave/bus_addr[1] to u_top_regs/bus_rdata[23]      -0.367   slack (VIOLATED)
   u_mbist/ch_mbist_en[1] to u_ch1 (hold, fast corner)      -0.027   slack (VIOLATED)

.. list-table:: Final build, flow mode, slow and fast corners
   :header-rows: 1

   * - Stage
     - setup WNS / TNS slow (ns)
     - hold slow / fast (ns)
     - overflow
     - cells / utilization
   * - placement (global-route parasitics, ideal clocks)
     - -0.900 / -18.2
     - not judged
     - 12
     - 21,772 / 91.2%
   * - clock tree, after repair
     - -0.007 / -0.01
     - +0.072 / +0.045
     - not routed
     - 22,571 / 91.7%
   * - global route, after repair
     - -0.613 / -7.17
     - +0.052 / +0.030
     - 0
     - 22,944 / 91.7%
   * - detailed route, extracted (``10_final.rpt``)
     - -0.367 / -5.71
     - +0.048 / -0.027
     - 0
     - 23,005 / 91.7%

Utilization counts the four channels and the two SRAMs against the core. The detailed route ends
with 0 checker markers, 61 diodes and one net over the antenna rule (``u_buffer1/net9715``,
ratio 321.9 on Metal2 against 200). The clock tree added 149 hold buffers (0.6% of cell area). The
channels' registers are clocked 0.052 ns after the top's at the slow corner and 0.100 ns before
them at the fast one. The SRAMs lead their driving registers by 1.143 to 1.396 ns slow and 0.501
to 0.585 ns fast after extraction, against at least 0.86 and 0.35 ns.

The ECO stage was not run on this build, for lack of time before the sign-off run. It is the
next step for the two misses above and the antenna net.

Sign-off
--------

The sign-off run was started on this database (``build/top_signoff``). Lock, design, size, bench
and coverage pass. Placement, grid, parasitics, corners, lvs, routing, macros, constrained, clocks,
sdc, exceptions, power and ir pass every item of their own and fail only because their rows in
the pending list no longer have a failure under them. IR drop is 0.73% on VDD and 0.72% on VSS at
185 mW, with the six taps per rail as the only sources (limit 0.8%). The run's own lines for the
checks that fail::

   antenna      u_buffer1/net9715 on Metal2 at u_buffer1/place7906/A (ratio 321.90, at most 200.00)
   structure    1 unread inputs not listed under [[allow]] what = "unread_input": penable
   crossings    stage 1 of 2 (u_apb_slave.u_apb_sync.stage1_q[0]) must feed one flip-flop of its own
                clock and nothing else, and feeds scan_lockup_top_0_2, u_apb_slave.u_apb_sync.q[0]
   crossings    core_rst_n reaches u_ch0.core_rst_n, which is no flip-flop
   electrical   slew/func/slow_1p08V_125C: 12 pins over; worst u_buffer1/u_macro/A_BIST_DIN[42] 0.6426 ns (at most 0.5952)
   slack        setup/func/slow_1p08V_125C: -0.83789 ns, core_rst_n to u_ch2/core_rst_n; 25 of 6427 endpoints miss
   slack        hold/func/slow_1p08V_125C: -3.0999 ns, scan_lockup_top_1_4/Q to
                gen_code[0].u_code_gen/search_g2_q[7]$_DFFE_PN1P_/SCD; 8 of 6403 endpoints miss
   slack        setup/scan_shift/slow_1p08V_125C: -3.4471 ns, scan_en to u_tap/ir_q[2]$_DFFE_NN0P_/SCE
   slack        setup/scan_capture/slow_1p08V_125C: -0.39162 ns, u_apb_slave/bus_addr[1]$_DFFE_PN0P_/Q to
                u_top_regs/bus_rdata[23]$_DFFE_PN0P_/D
   equiv        8 of 896 macro inputs differ from the synthesised netlist: u_ch0/scan_in[0] ...

Causes, and the fixes they ask for:

- The top's scan stitcher, unlike the channel's, does not chain a synchronizer's first stage
  straight into its second, so a segment can leave a clock tree from a first stage through its
  lockup latch.
- The lockup latches between clocks have a bound only in scan_shift. In the other modes their
  paths to the next clock's scan inputs are timed against asynchronous clocks (the -3.10 ns
  hold), and want a bounded crossing with no hold check, as the other crossings have.
- The flow mode leaves scan_en's setup into the tck registers to scan_shift, so the repair never
  saw that the falling-edge TAP flops give it half a shift cycle (-3.45 ns).
- The reset path into the channels, the register read mux, the slew at the south SRAM's BIST data
  pins, the channel-input hold at the fast corner and the antenna net are for the ECO stage,
  which did not run on this build.
- The reset crossing into the channels' pins and the scan inputs of ``u_ch0`` that differ from the
  synthesized netlist need entries in the sign-off configuration, and the unread ``penable`` is
  an RTL question.

Gatesim, mutants, rtl, drc, levels, goals and record had not finished when this record was
written. Levels cannot pass while the channel's own run does not.

Not checked here: the project's own checks (scan shift simulation, four-state capture, flat
timing across both levels, the TopMetal2 measure on the GDS), and the top's hand-off views, whose
Liberty is written without the channel's timing views.
