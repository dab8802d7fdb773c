=====================================================================
Run 43: release run of 1.1, make signoff from a clean checkout
=====================================================================

Commands, in a fresh clone of commit 33aa158 with ``build`` linked to an empty folder::

   make signoff SIGNOFF_THREADS=8 CHECK_THREADS=6
   make handoff HANDOFF_FLOW=0 HANDOFF_RUNS="pat_channel=43 vortex_pat=43"
   make handoff-check
   make handoff-docs
   make LEVEL=vortex_pat picture_final picture_stream
   make LEVEL=pat_channel picture_final

The run rebuilt both levels from synthesis to stream and views, signed off each level and ran the
project checks on the final databases, in that order. It ended with 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Time (s)
   * - build/pat_channel
     - pass
     - 3,363
   * - signoff/pat_channel (beside the top's build)
     - SIGNOFF PASS, 30 passed, record 16 of 16 unchanged
     - 982
   * - build/vortex_pat
     - pass
     - 2,970
   * - signoff/vortex_pat
     - SIGNOFF PASS, 31 passed, record 16 of 16 unchanged
     - 1,027
   * - check-scan-channel, check-scan-top
     - pass, pass
     - 66, 184
   * - check-xprop-channel, check-xprop-top
     - pass, pass
     - 34, 742
   * - check-layout-channel, check-layout-top
     - pass, pass
     - 4, 5
   * - check-flat-timing
     - pass
     - 252
   * - check-mbist
     - pass
     - 278
   * - check-power
     - pass
     - 787
   * - check-tm2-channel, check-tm2-top
     - pass, pass
     - 3, 3
   * - check-clock-slew-channel, check-clock-slew-top
     - pass, pass
     - 30, 25
   * - check-selftest (each bad input fails its check)
     - pass
     - 610
   * - record
     - pass
     - 0

19 of 19 items passed.

Both levels came out byte for byte as in the working tree: the streams of ``pat_channel`` (run
39) and ``vortex_pat`` (run 42), and the channel's fast Liberty, have equal SHA-256. Every
figure of ``runs/signoff.csv`` was reproduced with no change at either level. The layout pictures
drawn from the release run's databases are byte for byte those in ``runs/``.

The hand-off was packed in the same checkout from these databases (verdict PASS at both levels,
commit 33aa158, no local changes), and ``make handoff-check`` passed: the link of the top's netlist
against the channel's abstract and models at each corner, the pin shapes against the streams, and
the channel's Liberty against its sign-off. *Vortex-PAT hand-off* was regenerated from it; the
chain map came out unchanged.
