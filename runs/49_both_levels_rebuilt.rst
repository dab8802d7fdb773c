=====================================================================
Run 49: both levels rebuilt on the current flow, every project check
=====================================================================

Run 47 mended seven design faults and signed both levels off, but its channel missed two layout
targets. Run 48 changed the channel's flow so that it meets them, without building the top on
that channel. Run 49 is one ``make signoff`` in a clean checkout of commit acccf54, which holds
the mended RTL and the flow of run 48, with ``build`` linked to an empty folder. It built both
levels from synthesis, signed both off and ran every project check and the self-test: 20 of 20
items passed. No ECO script or metal patch outside the flow was needed. The flow's own ECO stage
(``11_eco``) ran at both levels as part of the build.

Commands, in a checkout of commit acccf54::

   make signoff
   make LEVEL=pat_channel picture_final
   make LEVEL=vortex_pat picture_final picture_stream
   make handoff HANDOFF_FLOW=0 HANDOFF_RUNS="pat_channel=49 vortex_pat=49"
   make handoff-check
   make handoff-check-selftest
   make handoff-docs HANDOFF_RUNS="pat_channel=49 vortex_pat=49"

The run's summary names the commit "acccf54 with local changes", since its record step renews
``runs/signoff.csv`` before the summary is written. The renewed file is the one committed in
446f787 and 8161a97. The hand-off was packed after that file was restored, at acccf54 without
changes.

The channel's stream and DEF are byte for byte those of run 48 (commit 8ac423c), so the channel's
figures repeat that run's.

Result
======

::

   PASS    build/pat_channel (2077 s)
   PASS    signoff/pat_channel (999 s)
   PASS    build/vortex_pat (2242 s)
   PASS    signoff/vortex_pat (1021 s)
   PASS    models/vortex_pat (8 s)
   PASS    check-scan-channel (74 s)
   PASS    check-scan-top (172 s)
   PASS    check-xprop-channel (25 s)
   PASS    check-xprop-top (684 s)
   PASS    check-layout-channel (3 s)
   PASS    check-layout-top (3 s)
   PASS    check-flat-timing (350 s)
   PASS    check-mbist (341 s)
   PASS    check-power (821 s)
   PASS    check-tm2-channel (1 s)
   PASS    check-tm2-top (2 s)
   PASS    check-clock-slew-channel (35 s)
   PASS    check-clock-slew-top (34 s)
   PASS    check-selftest (663 s)
   PASS    record (0 s)

   20 of 20 items passed

.. list-table:: Sign-off and check figures, run 47 against run 49
   :header-rows: 1

   * - Figure
     - Channel, run 47
     - Channel, run 49
     - Top, run 47
     - Top, run 49
   * - Setup / hold slack (ns)
     - +0.133 / +0.027
     - +0.125 / +0.024
     - +0.077 / +0.038
     - +0.071 / +0.038
   * - Cell area (µm²)
     - 547,270
     - 545,378
     - 395,878
     - 396,528
   * - Workload power (mW)
     - 36.93
     - 36.81
     - 183.97
     - 183.68
   * - Routed wire (mm, sign-off)
     - 1,761.7
     - 1,770.9
     - 1,980.0
     - 1,974.1
   * - Utilization (check-layout)
     - 56.55%, missed
     - 56.41%
     - 91.62%
     - 91.62%
   * - Scan nets (check-layout)
     - 8.13%, missed
     - 7.37%
     - not a target
     - not a target
   * - Hold buffers (% of cell area)
     - 1.12
     - 1.13
     - 1.01
     - 0.91
   * - Chain spread (check-scan)
     - 0.19%
     - 0.19%
     - 0.16%
     - 0.16%

Flat timing across both levels: setup +0.089 ns and hold +0.024 ns (run 47: +0.087 and +0.031).
MBIST power is 177.6 mW against 188.2 mW for the workload (``make check-power``). The hand-off
passed its read-back checks and their self-test. Its models are at most +0.005 ns (channel) and
+0.007 ns (top) optimistic at any port, corner and mode, as in run 47.
The worst flat hold path ends inside a channel, at a register of channel 0's register bank
(``u_ch0/u_regs/kf_r[23]``, fast corner, every mode).

The testbench after acccf54
===========================

The commits after acccf54 change only the testbench, the list of directed tests (``flow/bench.mk``
and the extra bench of ``signoff/pat_channel.toml``), the documents and the records. The RTL, the
constraints and the flow are those of the run. The sign-off of both levels was therefore run again
on run 49's databases at commit 8161a97, each into a folder of its own, with the current benches::

   signoff run signoff/pat_channel.toml -D build=build/pat_channel -j 6 --out build/signoff/pat_channel
   signoff run signoff/vortex_pat.toml -D build=build/vortex_pat -D channel=build/pat_channel -j 6 --out build/signoff/vortex_pat
   make CHECK_REQUIRE_FINAL=1 CHECK_THREADS=2 check-mbist

Both gave SIGNOFF PASS with the same figures, and ``make check-mbist`` passed with the new checks
of the mbist run on both final netlists.

- The reference model follows the mended rules: the dry ring, the underrun test in its own cycle,
  and the record of an epoch whose filter run a reset ends. The directed tests ring_dry, dry_write
  and filter_reset also compare every record with it. With the old rules put back in the model,
  they fail, for example ``ring_dry: record of epoch 259 word 0 is 08000000020607d0, expected
  00000000020607d0``.
- The channel's directed bench drove its inputs just after the rising edge, which Verilator takes
  at that edge and a standard simulator one edge later, and the model's timing was fitted to that
  race. Every input now changes at the falling edge, the model gets the cycle in which a value is
  on the ports, and its start latency is 2 cycles. Each placed write is checked to land in its
  cycle.
- A sixth directed test, epoch0_rate, opens a session whose first three epochs are not loaded after
  a session with non-zero code and carrier rates, and checks that the NCOs run on: the peak moves
  one lag an epoch, and the carrier phase advances by the old rate for every sample.
- The top bench's mbist run checks the stream after each abort around the end of the top group:
  every record leaves ``m_axis`` within 785 cycles of the strobe that closes its epoch and none is
  dropped. The abort's bound on MBIST_STATUS falls from 120 to 23 cycles (3 to see the run bit, 8
  + 8 + 4 of guard). With ``pat_mbist_ctrl`` of release 1.2 the run fails with ``record left the
  stream 1917 cycles after the strobe that closed its epoch, expected at most 785``.
- The top bench's backpressure run repeats its grant search with channels 1 to 3 disabled, so that
  channel 0's grant lands in the 4 cycles before the next capture. It catches mutant 94
  (``capture_wait`` stuck at 0 in ``u_ch0``): ``channel 0 epoch 48: lost 0 count 10, expected
  lost 1 count 11 after 1 drops``.

.. list-table:: Bench figures of the sign-off, run 47 against the current bench on run 49
   :header-rows: 1

   * - Figure
     - Channel, run 47
     - Channel, now
     - Top, run 47
     - Top, now
   * - Lines / branches
     - 99.51% / 99.45%
     - 99.68% / 99.64%
     - 99.68% / 99.43%
     - 99.79% / 99.54%
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 20 of 20
   * - Survivors
     - 22, 30, 108
     - 22, 30, 108
     - 12, 25, 27, 94
     - 12, 25, 27

The channel's figures count its directed bench as an extra bench. By the sign-off bench alone, as
at a release, the channel has 28 of 30 and 18 of 20.

Weaknesses and what was not run
===============================

- dry_write passes on the RTL of release 1.2 too. It checks finer points of the dry-ring mend (a
  write in the cycle of the underrun test ends a dry ring, and so does a new session), and the old
  RTL, which has no dry ring, gives the same flags. The mend's part that it tests was seen to fail
  it in a copy of ``pat_steering`` with that part taken out.
- The stream check after an abort sees only a long stall. Channels stay disabled during MBIST, so
  the first record comes about 2,800 cycles after the abort, and a buffer hold of up to about
  2,000 cycles past the guard would pass. The guard itself is bounded only by the 23-cycle status
  read.
- The top bench still starts its sample stream right after a rising edge in five places; no check
  found depends on that cycle.
- The channel bench does not build in Icarus Verilog 13 (unpacked array parameters, unpacked
  structs and a few constructs of the model), so the race-free drive was compared between the two
  simulators only in a small probe.
- The re-run sign-offs ran every check, including the layout ones, on the same databases; ``make
  signoff`` was not repeated at the later commit.
