===================================================================================
Run 45: the top on the channel's corrected models, without a scale factor
===================================================================================

Commands, in the working tree (the channel of run 44, built at commit a666d4e with the views and
models of commit fccd4da; the top at commit 57a783c with the constraint of e99fe33)::

   make LEVEL=pat_channel gds views
   signoff run signoff/pat_channel.toml -D build=build/pat_channel -j 6 --record
   make LEVEL=vortex_pat gds views          # corrects the channel's models first
   signoff run signoff/vortex_pat.toml -D build=build/vortex_pat -D channel=build/pat_channel -j 6 --record
   make LEVEL=vortex_pat models
   make checks CHECK_REQUIRE_FINAL=1 CHECK_THREADS=4
   make handoff HANDOFF_FLOW=0 HANDOFF_RUNS="pat_channel=44 vortex_pat=45"
   make handoff-check
   make handoff-check-selftest

What changed against release 1.1 (runs 39 and 42): the channel's SRAM clock pins in name order
(so a new channel layout from its tree on), the channel's and the top's models corrected from
their sign-off, the top's hold repair on those models with no factor, the top placed and
globally routed without ``optimize_mirroring``, and the lockup latches' exceptions ending at
register data pins (run 44).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pat_channel``, run 44
     - ``vortex_pat``, run 45
     - release 1.1 (runs 39, 42)
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS at both
   * - Setup slack, slow, every mode
     - +0.157 ns (func, ``u_steering``)
     - +0.032 ns (recovery in scan_capture, ``core_rst_n`` to ``u_buffer1/bypass_q[0]``); register
       setup +0.055 ns (func, ``m_axis_tready`` into ``u_packer``)
     - +0.100 ns; +0.057 ns
   * - Hold slack, every corner and mode
     - +0.016 ns (scan_shift, fast, a scan data pin)
     - +0.039 ns (fast, ``u_sample_input`` into ``u_ch3/code_chip``)
     - +0.027 ns; +0.063 ns
   * - Cell area
     - 545,342 µm²
     - 395,568 µm²
     - 545,639; 394,440 µm²
   * - Power at the workload
     - 36.73 mW
     - 182.89 mW
     - 36.73; 182.88 mW
   * - Static IR drop
     - 0.151%
     - 0.676%
     - 0.149%; 0.676%
   * - Timed and excepted endpoints
     - 56,375 and 8
     - 39,947 and 6,446
     - 56,375 and 8; 39,953 and 6,458

The top's hold into the channels' input pins is now judged on the corrected models, which ask up
to 0.31 ns more hold at the slow corner than release 1.1's; its hold repair met them with no
factor, with hold buffers at 1.16% of the top's cell area (0.94% in release 1.1). The top's
endpoint counts fell by the two antenna diodes that release 1.1's lockup exceptions counted in
three modes (run 44), and are recorded again here.

Project checks
==============

``make checks`` on both final databases, every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - pass: 529 to 530 flops in each channel segment (0.19%), chains of 2,481 to 2,485 through the
       die (0.16%), each shifted through on both final netlists
   * - ``check-xprop``
     - pass: no unknown bit in the capture and unload (4,236 bits of the channel, 19,859 of the die)
   * - ``check-layout``
     - pass: channel utilization 56.41%, scan wire 7.96%, hold buffers 1.11%; top channels 29.40 µm,
       hold buffers 1.16% (281 cells)
   * - ``check-flat-timing``
     - pass: setup +0.056 ns (slow), hold +0.030 ns (fast), every mode, both netlists with their
       extracted parasitics
   * - ``check-mbist``
     - pass: March C- on all 14 macros of the netlists
   * - ``check-power``
     - pass: 176.85 mW in the MBIST run against 187.33 mW at the workload (0.944)
   * - ``check-tm2``
     - pass: no TM2.bR violation in either stream
   * - ``check-clock-slew``
     - pass, since no mode sets a slew limit on the clock paths; worst clock-net slew 0.587 ns
       (channel) and 0.338 ns (top) at the slow corner

``make check-selftest`` was not run in the working tree; the release run runs it.

Models and hand-off
===================

``make LEVEL=vortex_pat models`` corrected the top's models from run 45's sign-off: 195 arc groups
moved at each corner, the largest -0.363 ns at ``tdi`` (slow; the raw model was pessimistic
there). ``make handoff-check`` passed: both levels' models are within the bounds at every port,
corner and mode, the most optimistic port +0.002 ns (channel) and +0.007 ns (top, an output
whose setup and hold sides are split). ``make handoff-check-selftest`` passed, the model made 20 ps
optimistic at ``code_chip`` failing with 0.018 ns of optimism. The tables are in *Vortex-PAT
integration notes*, section "Timing models".

Repeat under other heap settings
================================

The top was built a second time from its synthesis, beside the first, under
``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=65536:glibc.malloc.top_pad=1048576``. Its placement,
tree, global route, routing, finish and ECO gave the same DEFs as the first build's, and the same
stream (1df4adec54bf), with the channel of run 44. Before ``optimize_mirroring`` was taken out of
the top's placement, the same test had differed at the placement (run 44).
