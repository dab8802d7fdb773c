=====================================================
Run 23: the channel routed in its frozen outline
=====================================================

Commands::

   make LEVEL=pat_channel gds views
   signoff run signoff/pat_channel.toml -j 8

The channel was built from synthesis to GDS and views in the outline frozen at RTL freeze
(core 946.56 x 1,421.28 um, see the specification, section "RTL freeze"), with 8 threads. A first
build in the same outline was taken to the same point, and its sign-off run stopped at the netlist
reader. Run 23 repeats it after the fix below, and its sign-off run is the channel's first whole
run.

Outline
-------

The first routed channel, in the outline sized with 18% for the tree and repair, stood at 57.2%
after the tree, outside the 56% target's half point. Its cells grew 21.9% over the scan netlist.
With 22% allowed, the frozen outline gives (``build/pat_channel/11_eco.rpt``)::

   cell_area_um2          541135     (sign-off figure)
   core_area_um2          1345327
   utilization_pct        56.1

Netlist reader
--------------

The sign-off netlist reader refused the first build's netlist::

   ERROR: Cannot add cell `\scan_lockup_0_tie' because a signal with the same name was already created

The scan stitcher named each lockup latch's tie cell and its net alike. The net is now
``scan_lockup_N_high``. The stitcher's shared procedures were not an input of the global placement
stage, so the change first left the stage up to date; they are now listed as its input.

Route and ECO
-------------

.. list-table:: Run 23, slow and fast corners, flow mode
   :header-rows: 1

   * - Stage
     - setup WNS slow (ns)
     - TNS slow (ns)
     - hold slow / fast (ns)
     - overflow
     - DRC markers
   * - clock tree, after repair
     - -0.249
     - -0.332
     - +0.226 / +0.045
     - not routed
     - not run
   * - global route, after repair
     - -0.134
     - -0.165
     - +0.146 / +0.032
     - 0
     - not run
   * - detailed route, extracted
     - -0.359
     - -0.688
     - -0.050 / -0.042
     - 0
     - 0
   * - ECO, extracted
     - +0.051
     - 0.000
     - +0.060 / +0.001
     - 0
     - 0

The SRAMs are clocked 1.41 to 1.67 ns ahead of their driving registers at the slow corner and
0.49 to 0.67 ns at the fast one, against at least 0.86 and 0.35 ns (``10_final.rpt``).

Sign-off
--------

The run passed lock, design, size, placement, antenna, grid, bench, coverage, mutants, gatesim,
equiv, rtl, structure, crossings, macros, routing, power, ir, lvs, corners, parasitics, clocks,
sdc, constrained, exceptions and drc. Their pending rows were removed. Its figures::

   setup_slack_func_slow_1p08V_125C_ns     0.067
   hold_slack_func_fast_1p32V_m40C_ns      0.006
   ir_drop_pct                             0.129    (limit 0.8)
   power_mw                                37.11    (workload, u_ch0)
   clock_skew_ns                           0.565
   clock_slew_ps                           122.6    (typical, at most 150)
   drc_violations                          0
   lines_percent / branches_percent        99.67 / 98.90
   mutants_percent / control_mutants_percent   86.7 / 80.0

Three items stayed open::

   slack       recovery/scan_capture/slow_1p08V_125C: -2.0996 ns, core_rst_n to
               u_phase_model/bypass_q[20]$_DFF_PN0_/RESET_B; 195 of 4235 endpoints miss
   electrical  slew/func/slow_1p08V_125C: 313 pins over; worst u_waveform/_612_/B 4.917 ns (at most 2.507)
               capacitance/func/slow_1p08V_125C: 2 pins over; worst place8269/X 373.6 fF (at most 300)
               port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] to [3]
   record      runs/signoff.csv has no row yet

The slew and the recovery miss have one cause. The flow's own timing mode held ``test_mode`` at 0,
so the resizer took its 296-pin net as a constant and left it on the port, and core_rst_n's path
through the reset bypass to every flop, which only the test modes use, was never timed or
repaired. The two capacitance misses are routes that detour round the SRAM columns: ``net8269``
runs 2,245 um between cells 336 um apart, and ``delay_rdata[1]`` 1,612 um. The global route that
repair_design judges by was far shorter. The scan_out ports 0 to 3 were tied off in synthesis, so
the port buffering before global placement passed them by, and the stitcher connected the lockup
latches straight to them.

Fixes for the next run: the flow mode no longer holds test_mode; the ECO upsizes every driver
that still breaks a capacitance or slew limit on the extracted parasitics; the stitcher gives a
port without a buffer one of its own.

Not checked here: the project's own checks on this database (the scan wire share, the netlist
simulations and the flat timing), which ran on the next build.
