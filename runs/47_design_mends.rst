======================================================================
Run 47: seven design faults mended, both levels rebuilt and signed off
======================================================================

Seven faults of release 1.2 were found by cases driven at the ports of ``pat_channel`` and
``vortex_pat``. Each has a directed test that fails on commit b9f882b (the RTL of release 1.2) and
passes on the mended RTL. The mends change five channel units and two top units, so both levels
were built again from synthesis in one run, signed off and held to every project check.

Faults and mends
================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Unit
     - Fault and cause
     - Mend
   * - ``pat_obs_stream``
     - A record replaced while its word 0 waited for a grant withdrew ``obs_valid`` for one
       cycle. The drop cleared ``requesting`` and the port register, and the start logic raised
       ``obs_valid`` again a cycle later.
     - The drop keeps ``obs_valid`` and ``requesting`` and loads word 0 of the new record at the
       edge that captures it.
   * - ``pat_code_delay``
     - An epoch that the steering did not load (underrun, unloaded epoch 0) kept the previous lag
       spacing. The spacing was taken at the NCO load, not at the epoch start.
     - The spacing loads at every epoch start, and the NCOs still only with settings.
   * - ``pat_steering``
     - After 256 dry epochs the ring test counted stale entries as present. Indices modulo 512
       cannot tell a writer 256 or more entries behind from one ahead.
     - An entry found missing leaves the ring dry until MODEL_WR_IDX is written or CTRL.enable is
       cleared. The register bank gives a write pulse for it.
   * - ``pat_kalman``
     - A filter reset or session start during the filter's run lost the epoch's record without a
       count, since ``kf_valid`` was suppressed.
     - The run ends with the initial words and ``kf_valid`` in the next cycle, so the record is
       sent.
   * - ``pat_steering``
     - A generator set applied while the channel was disabled left OFFSET_ACTIVE unchanged. The
       offset register loaded only at a ``code_load`` whose strobe opened an epoch.
     - OFFSET_ACTIVE loads at every ``code_load`` that comes with a strobe.
   * - ``pat_mbist_ctrl``
     - An abort seen in the last cycle of a group ran on for about 4,100 cycles and, in the top
       group, set fail[13:12] on good buffers. The abort branch stepped the time past the group's
       end, which was met again only after the 12-bit count wrapped.
     - The group's end is tested first, and an abort in that cycle ends the run with
       ``running`` and ``done`` both 0.
   * - ``pat_code_gen``
     - A write of 1 to ARM in the cycle before the applying strobe applied the set from the
       restarted search (500 chips off for CHIP_INDEX 500) and left ARM at 0. The match was
       registered a cycle ahead and did not see the restarted search.
     - The apply also tests the search in its own cycle.

The specification and the interface state the changed rules: the dry ring (estimation, "Model
ring and underrun"), the record of an epoch whose filter run is reset (estimation, "Kalman
filter", and interface, "Observable record"), the offset made active at every ``code_load``
(interface, "Samples", and estimation, "Coarse offset"), and the replacement of a waiting word 0
(interface, "Start and drop rule").

Tests
=====

The channel's cases run in a directed bench of ``pat_channel`` alone (``tb/channel``, ``make
bench-channel``, a CI step). The top's cases are checks inside two of the sign-off bench's twelve
runs, at the top's ports.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Test
     - Where
     - Failure on b9f882b
   * - record_replace
     - bench-channel
     - cycle 5473: obs_valid low while the record of epoch 0 is pending without a grant
   * - spacing_underrun
     - bench-channel
     - record of epoch 3 has its peak on lag 8, expected lag 2 (also epoch 0 of an unloaded
       session)
   * - ring_dry
     - bench-channel
     - epoch 259: STATUS.model_underrun 0, expected 1
   * - filter_reset
     - bench-channel
     - expected the record of epoch 1, got that of epoch 2 (also the session-start variant)
   * - MBIST abort at a group's end
     - run mbist
     - MBIST_STATUS 120 cycles after an abort seen 12928 cycles after the start: got 1,
       expected 0 (also at the end of the first group)
   * - ARM write before the strobe
     - run offset_change
     - ARM of generator 1 (CHIP_INDEX 500) with the ARM write at distance 3: got 0, expected 1
   * - set applied while disabled
     - run offset_change
     - channel 0 OFFSET_ACTIVE after its set applied while disabled: got 0, expected 33b

Each failure was seen here by running the tests of commit ab07110 against the RTL of b9f882b. On
the mended RTL every test passes. The sign-off bench takes about 11 s for its twelve runs, against
8 s before.

Layout and sign-off
===================

Commands, in a checkout of commit ab07110 with ``build`` linked to an empty folder::

   make signoff
   make handoff HANDOFF_FLOW=0 HANDOFF_RUNS="pat_channel=47 vortex_pat=47"
   make handoff-check
   make handoff-check-selftest

The channel was built from synthesis at commit 947ec5a, the first commit with every mend, and the
run went on in the same build at ab07110, which adds only tests and documents: every flow stage
was found up to date. Both levels have SIGNOFF PASS.

.. list-table:: Sign-off figures, run 46 (release 1.2) against run 47
   :header-rows: 1

   * - Figure
     - Channel, run 46
     - Channel, run 47
     - Top, run 46
     - Top, run 47
   * - Synthesized cells
     - 24,780
     - 25,058
     - 17,583
     - 17,604
   * - Cell area (µm²)
     - 545,342
     - 547,270
     - 395,568
     - 395,878
   * - Setup slack (ns)
     - +0.157
     - +0.133
     - +0.032
     - +0.077
   * - Hold slack (ns)
     - +0.016
     - +0.027
     - +0.039
     - +0.038
   * - Workload power (mW)
     - 36.73
     - 36.93
     - 182.89
     - 183.97
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The top's worst setup path is now a code generator's pending-sum register (func, slow corner);
the reset recovery in scan_capture that bound release 1.2 has more slack. Flat timing across both
levels passes (setup +0.087 ns, hold +0.031 ns). The hand-off's models are within their bounds:
at most +0.005 ns (channel) and +0.007 ns (top) optimistic.

The project checks passed except one. ``make check-layout-channel`` failed on two targets::

   check_layout: FAIL: utilization 56.55% against the target of 56%
   check_layout: FAIL: scan nets are 8.13% of the wirelength, not under 8.0%

The mends and synthesis added 1,751 µm² of cells (398,186 to 399,937 µm² at synthesis) in the
frozen outline, and the routed wire fell from 1,796.7 to 1,778.4 mm while the chains' wire rose
from 66.0 to 67.8 mm. The chains are ordered at global placement, and legalisation and repair then
move the flops: on the final placement the stitched order costs 73.0 mm by the ordering script's
measure, against 62.2 mm for an order made on the same placement. Run 48 tried fixes for both causes
(``runs/48_channel_layout_trials.rst``).

The channel's mutant draw moved with the changed expressions. Its survivors in the sign-off of
run 47 are 22 and 108 (``obs_last`` after a word is taken, and ``obs_valid`` when a word is not
taken, which change no behaviour that the interface specifies: ``obs_last`` counts only on a valid
word, and ``obs_ready`` never falls while a record is sent), 30 (LOSS_COUNT saturation, which
needs 65,279 dropped records, 17.5 s of simulation at the shortest epochs) and 100 (the dry
ring's write term, which only a ring overrun of 256 entries shows).

After run 47, the channel's directed bench became an extra bench of the channel's sign-off
configuration, with a fifth test (``dry_write``: a MODEL_WR_IDX write in the cycle of the underrun
test counts before it, one a cycle later does not, and a new session ends a dry ring). With it,
``ring_dry`` catches mutant 100 and the control draw rises from 18 to 19 of 20. The sign-off
counts an extra bench for coverage and mutants but not at a release, where the sign-off bench
alone gives 28 of 30 and 18 of 20. The channel's ``signoff run`` was repeated on run 47's
databases with the extra bench.
