=====================================================================
Run 46: release run of 1.2, make signoff from a clean checkout
=====================================================================

Commands, in a fresh clone of commit 8c8fd17 with ``build`` linked to an empty folder, exactly as
the README gives them (the default thread counts)::

   make signoff
   make handoff HANDOFF_FLOW=0 HANDOFF_RUNS="pat_channel=46 vortex_pat=46"
   make handoff-check
   make handoff-check-selftest
   make handoff-docs HANDOFF_RUNS="pat_channel=46 vortex_pat=46"
   make LEVEL=vortex_pat picture_final picture_stream
   make LEVEL=pat_channel picture_final

The run built the channel to its stream and views, signed it off, built the top (whose make
corrected the channel's models from that sign-off), signed the top off, corrected the top's models
and ran the project checks on the final databases, in that order. The hand-off steps ran in the
same checkout while the last checks ran; they read only finished files. ``make signoff`` ended
with 0: 20 of 20 items passed, on commit 8c8fd17 with no local change.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Time (s)
   * - build/pat_channel
     - pass; stream byte for byte that of run 44 (dbc0bc1458df), raw models equal
     - 2,983
   * - signoff/pat_channel
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - 1,221
   * - build/vortex_pat
     - pass; stream byte for byte that of run 45 (1df4adec54bf)
     - 3,401
   * - signoff/vortex_pat
     - SIGNOFF PASS, 31 passed, record 18 of 18
     - 1,303
   * - models/vortex_pat
     - pass
     - 13
   * - check-scan-channel, check-scan-top
     - pass, pass
     - 112, 257
   * - check-xprop-channel, check-xprop-top
     - pass, pass
     - 45, 913
   * - check-layout-channel, check-layout-top
     - pass, pass
     - 4, 3
   * - check-flat-timing
     - pass
     - 528
   * - check-mbist
     - pass
     - 521
   * - check-power
     - pass
     - 1,319
   * - check-tm2-channel, check-tm2-top
     - pass, pass
     - 3, 4
   * - check-clock-slew-channel, check-clock-slew-top
     - pass, pass
     - 71, 62
   * - check-selftest
     - pass: 13 of 13 bad inputs failed their checks
     - 985
   * - record
     - pass: the records of both levels unchanged
     - 1

Both sign-offs reproduced every recorded figure of runs 44 and 45 exactly: channel setup
+0.157 ns, hold +0.016 ns, 545,342 µm², 36.73 mW; top setup +0.032 ns, hold +0.039 ns,
395,568 µm², 182.89 mW, 39,947 timed and 6,446 excepted endpoints.

Hand-off: ``make handoff`` packed both levels (verdict PASS, commit 8c8fd17); ``make handoff-check``
passed, with both levels' models within their bounds at every port, corner and mode (most
optimistic port +0.002 ns for the channel and +0.007 ns for the top); ``make
handoff-check-selftest`` passed, each read-back check failing on its bad input, the model check on
a copy made 20 ps optimistic at ``code_chip``. The generated manifest (``doc/handoff.rst``) and model
tables (``doc/model_bounds.rst``) and the pictures in ``runs/`` are those of this run; the chain map
was unchanged.
