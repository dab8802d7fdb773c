==========================
Vortex-PAT release 1.1
==========================

Release 1.1 hands ``vortex_pat`` to chip integration as one hard block, with the views of the
hard partition ``pat_channel`` that it places four times. It replaces release 1.0, whose top
missed flat timing across the two levels. It is the commit named below, built from a clean
checkout by ``make signoff`` and packed by ``make handoff``. *Vortex-PAT hand-off* lists the
views, *Vortex-PAT integration notes* explain their use, and *Vortex-PAT test description* gives
the scan, TAP and MBIST procedures.

Changes from release 1.0
========================

Only the top's ECO stage changed (``flow/scripts/vortex_pat/eco.tcl`` and its settings in
``flow/vortex_pat.mk``); the RTL, the constraints, the channel and every earlier stage of the top
are those of release 1.0.

- The hold delay that the core reset synchronizer beside the ``core_rst_n`` pin needs now sits on
  that synchronizer's branch, behind the reset spine's buffers, instead of at the pin ahead of the
  whole spine, and the spine's unit buffers are ``sg13g2_buf_8``. The recovery of ``u_ch2``'s
  registers from ``core_rst_n`` in ``scan_capture`` had missed by 0.185 ns in flat timing.
- The hold repair scales the channels' Liberty check arcs by 1.10, for the margin that the
  models give at the channels' input pins over flat timing. Flat hold had missed by 0.053 ns.

Commit and runs
===============

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - 33aa158, the sources that ``make signoff`` builds. Later commits complete the documents
       and records and change no file that a build or a sign-off run reads.
   * - Channel database
     - run 39, ``signoff run signoff/pat_channel.toml``: SIGNOFF PASS (the same as release 1.0)
   * - Top database
     - run 42, ``signoff run signoff/vortex_pat.toml``: SIGNOFF PASS
   * - Release run
     - ``make signoff SIGNOFF_THREADS=8 CHECK_THREADS=6`` from a clean checkout of 33aa158, run 43:
       both levels rebuilt to the same streams, SIGNOFF PASS at both with every recorded figure
       reproduced, every project check and the self-test passed (19 of 19 items); then
       ``make handoff HANDOFF_FLOW=0`` and ``make handoff-check`` in the same checkout, which
       passed

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pat_channel`` (run 39)
     - ``vortex_pat`` (run 42)
   * - Setup slack, slow corner, every mode
     - +0.100 ns
     - +0.057 ns (func, scan_capture, mbist), +0.287 ns (scan_shift)
   * - Hold slack, every corner and mode
     - +0.027 ns
     - +0.063 ns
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

``make checks`` ran on both final databases in the working tree at commit 33aa158 (run 42), and
again inside the release run (run 43) with the same results. The release run's self-test also
passed: each of the 13 bad inputs failed its check.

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
       29.40 µm, hold buffers 0.94%
   * - ``check-flat-timing``
     - pass: setup +0.082 ns (slow), hold +0.032 ns (fast), every mode, both netlists with their
       extracted parasitics
   * - ``check-mbist``
     - pass: March C- on all 14 macros of the netlists, done after about 13,630 core cycles
   * - ``check-power``
     - pass: 176.8 mW in the MBIST run against 187.3 mW at the workload (0.944)
   * - ``check-tm2``
     - pass: no TopMetal2 spacing violation (TM2.bR) in either stream
   * - ``check-clock-slew``
     - pass, since no mode sets a slew limit on the clock paths; the worst clock-net slew of the
       top is 0.223 ns slow and 0.169 ns typical (sign-off's own clock check holds the registers'
       clock pins to 150 ps and passes)

Open items
==========

- The channel's Liberty models stay optimistic against the channel's own sign-off: up to 0.34 ns
  of hold slack at the slow corner and 0.49 ns of ``core_rst_n`` recovery slack in the scan modes
  (*Vortex-PAT integration notes*, section "Views"). The likely reason, not proven, is the on-chip
  variation that the models leave out on the channel's own paths and clock tree. The top's
  factor of 1.10 was found on run 40's paths, not derived from the models. Treat
  ``make check-flat-timing`` as the reference for paths that cross the channel's edge.
- Mutants that survive: 21, 29 and 32 of the channel's draw and 107 of its control draw, and 12,
  25, 27 and 94 of the top's. Mutant 29 needs 65,279 dropped records and has no short test; 21, 32
  and 107 change no port of the channel. Both bars are met at both levels.
- Size: the channel synthesizes to 24,780 cells at ``LAGS`` = 12 against its estimate of 17,000,
  and the top's own logic to 17,583 against 11,000.
