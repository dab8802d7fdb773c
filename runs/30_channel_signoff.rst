===========================================
Run 30: the channel with its sign-off fixes
===========================================

Commands::

   make LEVEL=pat_channel gds views picture_final
   signoff run signoff/pat_channel.toml -j 6

The channel was rebuilt from its floorplan with the fixes of run 23: the flow mode no longer
holds ``test_mode``, the stitcher buffers the scan ports that synthesis tied off, and the ECO
mends capacitance and slew on the extracted parasitics.

Global route
------------

With test_mode timed, the resizer buffers its net and the reset bypass, and the global route
keeps 38 units of overflow (``8_groute.rpt``)::

   Metal3   177552   76839   43.28%   1 / 0 / 6
   Metal4   250194   90434   36.15%   0 / 1 / 17
   Metal5   352794   35102    9.95%   1 / 0 / 15
   violation type: Horizontal congestion
        srcs: net:sw_wdata\[4\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (684.0000, 288.0000) - (691.2000, 295.2000) on Layer -

Every overflowing edge lies over the inner SRAM column (x 646.8 to 765.6 um), in gcells that the
macro's obstructions leave without capacity. The flow's rule of no overflow stopped detailed
routing. A trial in a copy of the build folder routed it to 0 violations in 823 s, so the limit
is 40 units for the channel (``DRT_OVERFLOW_LIMIT`` in ``flow/pat_channel.mk``), and the setup
limit -0.30 ns, since the worst path at global route (-0.270 ns) is scan_en, which the flow mode
times at the core period while only shift uses it, at 40 ns.

ECO
---

The first ECO on this database read the previous sign-off run's SPEF, which the ECO had taken by
default from the sign-off folder. It now times with its own database's extraction. A sign-off
run of the first ECO's result left two endpoints::

   setup/func/slow_1p08V_125C: -0.082385 ns, u_dump_peak/fetch$_DFF_PN0_/Q to
   u_dump_peak/peak_i[12]$_DFFE_PN0P_/D; 2 of 8857 endpoints miss

   u_correlator/_10666_/Y (sg13g2_nand4_1)   100.7 fF   1.811 ns slew   1.483 ns delay

The nand4 drives a route that detours round the SRAM columns, and its 1.8 ns edge is within the
Liberty's 2.5 ns limit, so nothing repaired it. The ECO now holds every net outside the clock
tree to 1.0 ns on the extracted parasitics (``ECO_MAX_SLEW``), upsizing the driver or buffering a
net whose driver has no larger size, and keeps 0.08 ns of setup margin, since the sign-off
extraction came out 0.03 ns slower than the flow's on this path.

.. list-table:: Run 30, flow mode, extracted parasitics (``10_final.rpt``, ``11_eco.rpt``)
   :header-rows: 1

   * - Stage
     - setup WNS slow (ns)
     - TNS slow (ns)
     - hold slow / fast (ns)
     - overflow
     - DRC markers
   * - clock tree, after repair
     - -0.350
     - -0.547
     - +0.133 / +0.044
     - not routed
     - not run
   * - global route, after repair
     - -0.270
     - -2.435
     - +0.120 / +0.030
     - 38
     - not run
   * - detailed route, extracted
     - -0.695
     - -10.912
     - +0.028 / -0.014
     - 0
     - 0
   * - first ECO
     - -0.055
     - -0.102
     - +0.102 / +0.019
     - 0
     - 0
   * - ECO with the slew hold and margin
     - +0.045
     - 0.000
     - +0.109 / +0.022
     - 0
     - 0

The first ECO's sign-off run passed every other check, electrical included (37 of 37 items).

Sign-off
--------

The run with ``--record`` passed every check but record, which failed only on its pending row,
and wrote the channel's first row of ``runs/signoff.csv``. From its ``report.json``:

.. list-table:: pat_channel, run 30
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (func, scan_capture and mbist, slow)
     - +0.080 ns
   * - hold slack, worst (fast)
     - +0.025 ns
   * - scan_shift setup, slow
     - +5.666 ns
   * - utilization
     - 56.25%
   * - cells placed / synthesized
     - 29,509 / 24,833
   * - cell area
     - 543,266 um2
   * - power, workload (u_ch0)
     - 36.92 mW
   * - static IR drop
     - 0.133% (1.60 mV), limit 0.8%
   * - clock latency / skew / slew at typical
     - 2.809 ns / 0.634 ns / 55.5 ps
   * - routed wire
     - 1,865,819 um
   * - DRC / LVS
     - 0 violations / clean
   * - lines / branches covered
     - 99.67% / 99.63%
   * - mutants caught, all / control
     - 93.3% / 95.0%

Mutants 21, 29 and 106 survive in the draw (the AXI4-Stream last and valid flags and the loss
counter's saturation), with both bars met. The run did not judge the levels, goals or faults
(none apply to the channel).

Whole run after the record
--------------------------

With the record row in place and the pending list empty for the channel, the whole run gives::

   PASS  slack        84 of 84 items passed
   PASS  electrical   37 of 37 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pat_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The run's notes say what it left out: DRC inside the kit's SRAM macros and the density rules,
glitch power (activity from a run without cell delays), and the logic equivalence of the scan
path (compared with scan_en at 0, scan_out not compared), which the shift simulation of
``make check-scan`` covers.
