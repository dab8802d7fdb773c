==========================
Vortex-PAT release 1.2
==========================

Release 1.2 hands ``vortex_pat`` to chip integration as one hard block, with the views of the
hard partition ``pat_channel`` that it places four times. It replaces release 1.1, whose timing
models were optimistic against the levels' own sign-off and whose build did not repeat on another
machine. It is the commit named below, built from a clean checkout by ``make signoff`` and packed
by ``make handoff``. *Vortex-PAT hand-off* lists the views, *Vortex-PAT integration notes* explain
their use, and *Vortex-PAT test description* gives the scan, TAP and MBIST procedures.

Changes from release 1.1
========================

The RTL is that of release 1.1. The flow, one constraint and the views changed:

- **Timing models corrected from each level's sign-off.** ``write_timing_model`` leaves the levels'
  own on-chip variation out of its arcs; release 1.1's channel model was up to 0.29 ns optimistic
  in hold and 0.26 ns in ``core_rst_n``'s removal at the slow corner, and the top's own model up to
  0.34 ns (run 44). A new ``models`` stage corrects each port's arcs from the level's own sign-off
  timing, and ``make handoff-check`` holds both levels' models to at most 10 ps of optimism at any
  port, corner and mode and at most 0.10 ns of pessimism at each check's worst port.
- **No scale factor in the top's hold repair.** The top's ECO repairs hold on the corrected
  channel models as they are; release 1.1 scaled their check arcs by 1.10.
- **A build that repeats.** The channel's clock tree ordered the SRAMs' clock pins by memory address,
  and the top's placement mirrored cells with a step that did not repeat in another process; both
  are gone (run 44). The lockup latches' crossing exceptions end at register data pins, so antenna
  diodes that the router adds no longer count as endpoints, and the counts that the sign-off
  record holds exactly no longer follow the layout.
- **Sign-off order.** ``make signoff`` signs the channel off before the top is built, since the
  channel's models come from that sign-off, and corrects the top's models after its sign-off.

Commit and runs
===============

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release commit
     - 8c8fd17, the sources that ``make signoff`` builds. Later commits complete the documents
       and records and change no file that a build or a sign-off run reads.
   * - Channel database
     - run 44, ``signoff run signoff/pat_channel.toml``: SIGNOFF PASS
   * - Top database
     - run 45, ``signoff run signoff/vortex_pat.toml``: SIGNOFF PASS
   * - Release run
     - ``make signoff`` from a clean checkout of 8c8fd17 with the default thread counts, run 46:
       both levels rebuilt to the streams of runs 44 and 45 byte for byte, SIGNOFF PASS at both
       with every recorded figure reproduced, every project check and the self-test passed
       (20 of 20 items); then ``make handoff HANDOFF_FLOW=0``, ``make handoff-check`` and
       ``make handoff-check-selftest`` in the same checkout, which passed

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pat_channel`` (run 44)
     - ``vortex_pat`` (run 45)
     - release 1.1 (runs 39 and 42)
   * - Setup slack, slow corner, every mode
     - +0.157 ns
     - +0.032 ns (``core_rst_n`` recovery in scan_capture); register setup +0.055 ns
     - +0.100 ns; +0.057 ns
   * - Hold slack, every corner and mode
     - +0.016 ns
     - +0.039 ns
     - +0.027 ns; +0.063 ns
   * - Static IR drop at the workload
     - 0.151% (1.8 mV)
     - 0.676% (8.1 mV)
     - 0.149%; 0.676%
   * - Power at the workload
     - 36.7 mW
     - 182.9 mW
     - 36.7 mW; 182.9 mW
   * - Cell area
     - 545,342 µm²
     - 395,568 µm²
     - 545,639; 394,440 µm²
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Line and branch coverage
     - 99.51% and 99.45%
     - 99.57% and 99.31%
     - the same
   * - Mutants caught, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - the same
   * - DRC, LVS
     - clean
     - clean
     - clean

Timing models
=============

Each level's models were corrected from its own sign-off (``make LEVEL=... models``) and read back
by ``make handoff-check``: the most optimistic port is +0.002 ns (channel) and +0.007 ns (top, an
output whose setup and hold sides are split), under the bound of 10 ps, and each check's worst
port lies within -0.002 and +0.000 ns, under the bound of 0.10 ns of pessimism. The tables are in
*Vortex-PAT integration notes*, section "Timing models", and the analysis of what the raw models
leave out in run 44's record. ``make handoff-check-selftest`` fails the check on a model made
20 ps optimistic at one port.

Project checks
==============

``make checks`` ran on both final databases in the working tree (run 45) and again inside the
release run (run 46) with the same results, and the release run's self-test passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - pass: chains of 2,481 to 2,485 flops (0.16%), 529 to 530 in each channel segment, each
       shifted through on both final netlists
   * - ``check-xprop``
     - pass: no unknown bit in the capture and unload (4,236 bits of the channel, 19,859 of the die)
   * - ``check-layout``
     - pass: channel utilization 56.41%, scan wire 7.96%, hold buffers 1.11%; top channels
       29.40 µm, hold buffers 1.16%
   * - ``check-flat-timing``
     - pass: setup +0.056 ns (slow), hold +0.030 ns (fast), every mode
   * - ``check-mbist``
     - pass: March C- on all 14 macros of the netlists
   * - ``check-power``
     - pass: 176.85 mW in the MBIST run against 187.33 mW at the workload (0.944)
   * - ``check-tm2``
     - pass: no TM2.bR violation in either stream
   * - ``check-clock-slew``
     - pass, since no mode sets a slew limit on the clock paths

Repeat across machines
======================

A clean ``make signoff`` of release 1.1 on another machine of the same kind did not repeat: its
channel's clock tree differed, and its top failed the sign-off record on two endpoint counts. The
causes and what was done (run 44):

- The project's: the channel's tree stage ordered the SRAMs' clock pins by memory address; they
  are now ordered by name. The lockup latches' path delays counted the antenna diodes on the
  latches' nets as endpoints; they now end at register data pins.
- A tool's: OpenROAD's ``optimize_mirroring`` mirrored one cell more or less in the top's placement
  under other heap settings; the top's placement and global route no longer call it.

Under other heap settings, the condition under which the fault showed here, both levels now build
to the same DEFs and streams (runs 44 and 45), and the release run rebuilt both streams of runs 44
and 45 byte for byte. Another machine was not available to try. The ``.odb`` files themselves
differ in a few bytes of OpenROAD's internal order from the global route on, with the same DEF;
their hashes are no measure of a repeat.

Open items
==========

- The models are one view for every mode: each port follows its worst mode, so a port is
  pessimistic in modes where its paths are shorter. ``core_rst_n``, ``presetn`` and ``trst_n`` in
  func and mbist, where only a path delay to the synchronizers times them, are not compared, since
  no model arc holds such an exception.
- At two kinds of port of the top's raw model, ``scan_in`` hold and the APB outputs, the measured
  on-chip variation explains only part of the optimism, and the rest was not traced (run 44); the
  correction moves them by their measured difference regardless.
- Mutants that survive: 21, 29 and 32 of the channel's draw and 107 of its control draw, and 12,
  25, 27 and 94 of the top's. Both bars are met at both levels.
- Size: the channel synthesizes to 24,780 cells at ``LAGS`` = 12 against its estimate of 17,000,
  and the top's own logic to 17,583 against 11,000.

