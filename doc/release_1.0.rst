==========================
Vortex-PAT release 1.0
==========================

Release 1.0 hands ``vortex_pat`` to chip integration as one hard block, with the views of the
hard partition ``pat_channel`` that it places four times. It is the commit named below, built
from a clean checkout by ``make signoff`` and packed by ``make handoff``. *Vortex-PAT hand-off*
lists the views, *Vortex-PAT integration notes* explain their use, and *Vortex-PAT test
description* gives the scan, TAP and MBIST procedures.

Commit and runs
===============

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - bd72e6f, the sources that ``make signoff`` builds. Later commits complete the documents
       and records and change no file that a build or a sign-off run reads.
   * - Channel database
     - run 39, ``signoff run signoff/pat_channel.toml``: SIGNOFF PASS
   * - Top database
     - run 40, ``signoff run signoff/vortex_pat.toml``: SIGNOFF PASS
   * - Release run
     - ``make signoff SIGNOFF_THREADS=8 CHECK_THREADS=6`` from a clean checkout of bd72e6f, run 41:
       both levels rebuilt to the same streams, SIGNOFF PASS at both with every recorded figure
       reproduced; then ``make handoff HANDOFF_FLOW=0`` and ``make handoff-check`` in the same
       checkout, which passed

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pat_channel`` (run 39)
     - ``vortex_pat`` (run 40)
   * - Setup slack, slow corner, every mode
     - +0.100 ns
     - +0.019 ns (scan_capture), +0.058 ns (func, mbist)
   * - Hold slack, every corner and mode
     - +0.027 ns
     - +0.042 ns
   * - Static IR drop at the workload
     - 0.149% (1.8 mV)
     - 0.676% (8.1 mV)
   * - Power at the workload
     - 36.7 mW
     - 182.9 mW
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - Line and branch coverage
     - 99.51% and 99.45%
     - 99.57% and 99.31%
   * - Mutants caught, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - DRC, LVS
     - clean
     - clean

Project checks
==============

``make checks`` ran on both final databases at commit bd72e6f (run 40), and again inside the
release run (run 41) with the same results. The release run's self-test also passed: each of the
13 bad inputs failed its check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - pass: chains of 2,481 to 2,485 flops (0.16%), 529 to 530 in each channel segment and 364 to
       365 in the top, each shifted through on both final netlists
   * - ``check-xprop``
     - pass: no unknown control output after reset and no unknown bit in the capture and unload
       (4,236 bits of the channel, 19,859 of the whole die)
   * - ``check-layout``
     - pass: channel utilization 56.43%, scan wire 7.94%, hold buffers 1.14%; top channels
       29.40 µm, hold buffers 0.24%
   * - ``check-flat-timing``
     - **fail**: hold -0.053 ns slow and -0.030 ns fast into the channels' input registers, setup
       (recovery) -0.185 ns in scan_capture from ``core_rst_n`` into ``u_ch2``
   * - ``check-mbist``
     - pass: March C- on all 14 macros of the netlists, done after about 13,630 core cycles
   * - ``check-power``
     - pass: 176.8 mW in the MBIST run against 187.3 mW at the workload (0.944)
   * - ``check-tm2``
     - pass: no TopMetal2 spacing violation (TM2.bR) in either stream
   * - ``check-clock-slew``
     - pass, since no mode sets a slew limit on the clock paths; the worst clock-net slew of the
       top is 0.225 ns slow and 0.171 ns typical, at the inputs of its tree's delay buffers
       (sign-off's own clock check holds the registers' clock pins to 150 ps and passes)

Open items
==========

- Timing across both levels, flat, misses as listed above. The top's sign-off reads the channel
  through its Liberty models and passes the same paths. Against the channel's own sign-off the
  model gives each port up to 0.34 ns more hold slack at the slow corner, and ``core_rst_n``
  0.49 ns more recovery slack in the scan modes (*Vortex-PAT integration notes*, section
  "Views"). The likely reason, not proven, is the on-chip variation that the model leaves out on
  the channel's own paths and 2.6 ns clock tree. On a scratch copy of run 40, a hold repair with
  the channels' check arcs derated by a tenth closed hold flat (+0.028 ns) and left the recovery
  at -0.175 ns; it is not in this release. Until both are closed, treat ``make check-flat-timing``
  as the reference for paths that cross the channel's edge.
- Mutants that survive: 21, 29 and 32 of the channel's draw and 107 of its control draw, and 12,
  25, 27 and 94 of the top's. Mutant 29 needs 65,279 dropped records and has no short test; 21, 32
  and 107 change no port of the channel. Both bars are met at both levels.
- Size: the channel synthesizes to 24,780 cells at ``LAGS`` = 12 against its estimate of 17,000,
  and the top's own logic to 17,583 against 11,000.
